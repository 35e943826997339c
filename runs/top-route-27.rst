==========================================================================
top-route-27: data delay cells on failing setup paths sized down in the ECO
==========================================================================

Commit 8330dd6 with ``flow/eco.tcl`` changed by hand and not committed: after
the driver buffers' setup repair, every data delay cell
(``sg13g2_dlygate4sd2_1`` or ``sd3_1``, not a clock stage) whose output has
negative setup slack on the ECO's estimate is swapped for
``sg13g2_dlygate4sd1_1``, and the hold cells that follow take back any hold
this breaks at a load pin of their own. ``make top-eco_final views
THREADS=8`` on release-3's 6_final (the ECO alone, 85 minutes beside
release-3's sign-off).

Why
===

Release-3's worst path carries four ``sg13g2_dlygate4sd3_1`` of the route
stage's hold repair (2.6 ns), two of them at the output of the read register
``u_ingest.g_sram[4].data_q[13]``, and misses setup by 0.499 ns into the data
pins of ``u_sram4``.

Result
======

.. code-block:: text

   eco      Driver buffers: 55 on long nets that miss setup and on nets that miss slew or capacitance
            Delay cells sized down on failing setup paths: 1
            worst slack max -0.075
            Hold cells: 2663 at load pins to a margin of 0.05 ns (0.15 ns on 5354 instances), 20 endpoints left
   7_final  setup slow wns -0.514 ns  tns -2.318 ns
            hold  slow wns +0.124 ns, fast wns +0.021 ns
            worst path: u_ingest.g_sram[4].data_q[13]$_DFF_P_ -> u_ingest.u_sram4.u_macro, with
            hold20373, hold21809, hold19665 and hold19666 (sg13g2_dlygate4sd3_1) still on it

One cell was swapped, and not one of the four: on the ECO's estimate that
path did not miss, since the two stages that the ECO's balance had just put in
front of its read gate (``clk_balance_delay_121`` and ``_1``) have no
parasitics there and look faster than they are routed. The estimate's worst
was -0.075 ns; the routed level's is -0.514 ns on the same path. The change
is not kept. On 6_final, before the balance, the path was not among the
misses either (release-3's 6_final lists none on ``data_q[13]``), so sizing
there would not see it. A fix has to see what the balance does to the
launch: give the balance's new stages parasitics of their own (route and
extract them before the repairs), or keep the balance from delaying a branch
by more than the setup slack of the paths it launches.

What was not run: the sign-off and the own checks.
