==========================================================================
top-route-16: strong buffers and a wider hold margin in the ECO
==========================================================================

The ECO of commit dc30e3e (design repair with ``sg13g2_buf_1``, ``_2`` and
``_4`` barred) was started on the 6_final of top-route-14 but did not finish:
``flow/eco.tcl`` was edited while the stage ran, and OpenROAD, which reads the
script in pieces, stopped at a line that had moved (``invalid command name
"antenna_margin"``). Nothing of it was judged.

top-route-16 is the ECO of commit 7b93add on the same 6_final (``make
top-eco_final THREADS=8``, 34 minutes for the ECO): the design repair without
the small buffers, and the endpoint hold cells inserted to 0.15 ns on the
estimate, since routed hold came out up to 0.13 ns below the estimate in
top-route-15.

.. code-block:: text

   eco      [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
            Driver buffers: 0 on long nets that miss setup and on nets that miss slew or capacitance
            Hold cells: 2746 at endpoints, 35 endpoints left (all 35 are ports, with positive slack)
            Nets routed again: 5447
   7_final  setup slow -0.721 ns (tns -5.275), hold slow +0.039, fast +0.035
            no slew, capacitance or fanout violation in the flow's report

Hold now passes at both corners after routing, and the electrical report is
clean. The price of the 0.15 ns margin is 2,746 delay cells and a detailed
route of 5,447 nets, which finished without violations.

Setup is still worse than before the ECO (-0.660 ns). With the small buffers
barred, the design repair took a delay cell as its buffer: ``fanout22103``, an
``sg13g2_dlygate4sd3_1``, splits the fanout of ``u_corner_turn.set_word[5]``
and drives the field wire in 1.438 ns. The worst paths are again the set word
into the ingest's squared-power registers (-0.721, -0.710, -0.574 ns).

Fix (commit after 7b93add): the delay cells are barred from that repair too,
which leaves it ``sg13g2_buf_8`` and ``sg13g2_buf_16``.
