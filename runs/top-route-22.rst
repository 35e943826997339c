==========================================================================
top-route-22: driver buffers to 0.2 ns, fanout split after the ECO's diodes
==========================================================================

Commit 0ef1d26, ``make top-eco_final THREADS=8`` on the same routed top as
top-route-21 (release-1's 6_final), 46 minutes for the ECO. Two changes to
the ECO after top-route-21:

- the driver buffers take the long nets of paths up to 0.2 ns above zero on
  the estimate, not only of failing ones;
- after the antenna repair, a net that the diodes took over its fanout limit
  has the real loads with the most setup slack moved to an ``sg13g2_buf_8``
  beside them, and is routed again.

.. code-block:: text

   eco      Driver buffers: 12 on long nets that miss setup and on nets that miss slew or capacitance
            Hold cells: 2757 at load pins to a margin of 0.05 ns (0.15 ns on 5113 instances), 34 endpoints left
            Nets routed again: 5485
            eco_split_0 takes 2 of the loads of fanout22103/X (9 over 8)
            Fanout: 1 buffers split nets that the diodes took over their limit
   7_final  setup slow -0.514 ns (tns -1.590), hold slow +0.111, fast +0.050
            no slew, capacitance or fanout violation in the flow's report

Own checks on this database (7_final with the tile of release-1):

.. code-block:: text

   top SRAMs                  13 sinks  min  4.392  max  4.698  skew  0.307 ns
   top flops                5663 sinks  min  4.443  max  5.073  skew  0.631 ns
   all                     20912 sinks  min  4.392  max  5.073  skew  0.682 ns
   port registers            209 sinks  min  4.643  max  4.924  skew  0.281 ns
   PASS  compute clock insertion
   setup func slow  wns -0.514 ns  tns -1.590 ns  u_corner_turn.set_word[43]$_DFF_P_/Q ->
                    u_ingest.g_sram[2].g_input[1].power_squared_q[6]$_DFF_P_/D
   FAIL  spine net length: 153 of 1328 connections over 1.3, 153 misses in all

Gained: the fanout limit holds again. Not gained: setup. The worst path is
the same as in top-route-21, 0.105 ns worse: ``_25849_`` (an ``xnor2_1`` on
the path) takes 0.480 ns against 0.405 ns there, from the ECO's changed
routes around it. The set-word register ``set_word[43]`` (``sdfrbpq_2``)
still drives its net in 0.823 ns: the net is unchanged from 6_final, spans
330 um (the register at y 1,200 um, its loads and four antenna diodes at y
1,506 to 1,514 um), and got no driver buffer. The search for candidates takes
only the worst path of each endpoint on the estimate, and by reading it, a
path from this register was not the worst at any endpoint there; that was not
checked by a run.

Sign-off figures of this database were recorded with ``signoff run
signoff/bfc_top.toml --record --only bench,size,placement,routing,power,slack,
exceptions,constrained,sdc``, for the release run that follows from the same
commit.
