==========================================================================
top-route-15: hold cells at the endpoints in the ECO
==========================================================================

top-route-15 is the ECO of commit 53318e6 on the 6_final of top-route-14
(``make top-eco_final THREADS=8``, 17 minutes for the ECO). In place of
``repair_timing -hold``, each endpoint that misses hold gets an
``sg13g2_dlygate4sd1_1`` beside its own pin where its setup slack pays for it.

.. code-block:: text

   eco      Hold cells: 87 at endpoints, 1 endpoints left
            worst slack min 0.041 (estimate)
            hold left at u_ingest.u_sram4.u_macro/A_DIN[31]: no setup slack for a delay cell
            [INFO RSZ-0035] Found 7 fanout violations.
            [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
   7_final  setup slow -1.258 ns (tns -8.972), hold slow -0.087, fast -0.035

The hold cells no longer touch the ingest's fanout tree, and the paths from
``u_ingest.first`` to the SRAMs' data pins are gone from the worst list. Setup
is still worse than before the ECO (-0.660 ns), now through two
``sg13g2_buf_1`` of the ECO's own design repair (``fanout22102`` 1.111 ns and
``fanout22100`` 0.710 ns) on the fanout of ``u_corner_turn.set_word[37]``.

The route stage's antenna diodes took seven nets over eight loads (6_final:
``fanout18372/X`` drives 15), and ``repair_design`` in the ECO split them with
its smallest buffer. As with the hold cells, the new nets have no parasitics
in the ECO (``EST-0027``), so the repair could not see that the buffer now
drives a field wire.

Hold after routing misses by up to 0.087 ns at the slow corner on scan paths
from the return registers, which run 0.15 ns early, to the FIFO's word
registers (``u_beam_sum.return_data[3][104]`` to ``u_vis_fifo.g_word[8]``
``word[6]`` ``SCD``), against +0.041 ns on the ECO's estimate. The ECO's clock
balance adds and removes stages whose new nets also have no parasitics there.

Fix (commit dc30e3e): ``sg13g2_buf_1``, ``_2`` and ``_4`` are dont-use for the
ECO's design repair, so that its buffers can drive what they take over. The
result is in top-route-16.
