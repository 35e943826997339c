==============================================================
top-route-8: clock balance on the extracted tree in the ECO
==============================================================

top-route-8 is top-route-7 with a different ECO. At commit ff17362 the ECO first
measures every branch of the register tree and every SRAM clock pin on the
extracted parasitics of 6_final, and moves each towards the tree's target
(4.65 ns at the slow corner, SRAMs 0.3 ns ahead): a branch more than 0.1 ns late
loses delay stages in front of its buffer, one more than 0.1 ns early gains one.
The data repairs follow as before. The stage ran from the same 6_final in a
build of its own (``make top-eco_final`` at 6 threads, 20 minutes for the ECO).

.. code-block:: text

   Extracted tree: 5663 flops at 4.195 to 5.234 ns, mean 4.522 ns
   Clock balance: 115 stages removed or added, 21 branches off target without a buffer of their own
   ECO: 4 buffers for slew, 14 cells resized, 135 hold buffers, 549 nets routed again

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - 6_final
     - top-route-7 (7_final)
     - top-route-8 (7_final)
   * - flops, compute clock (ns)
     - 4.195 to 5.234
     - 4.195 to 5.234
     - 4.245 to 5.038
   * - SRAM clock pins (ns)
     - 3.948 to 4.692
     - 3.948 to 4.685
     - 4.221 to 4.687
   * - sign-off clock skew (ns)
     -
     - 1.039
     - 0.793
   * - setup WNS / TNS (ns)
     - -0.201 / -0.424
     - -0.139 / -0.222
     - -0.367 / -0.699
   * - hold WNS slow / fast (ns)
     - -0.306 / -0.118
     - +0.083 / +0.028
     - +0.035 / +0.000

The balance brought the insertion under the 5.1 ns cap and most of the way to
the 0.7 ns skew. The 21 branches without a buffer of their own are free flops on
leaf buffers that the tree stage left alone, and the ingest's read-gate branches
stay the latest, since they carry no delay stage to remove. The two setup
misses of top-route-7 got 0.23 ns worse with the moved clocks. Their path runs
from ``u_corner_turn.set_word[127]`` through an ``sg13g2_o21ai_1``, which has no
larger size, driving about 1 mm of field wire in 1.31 ns, and the ECO's repair
can size but not buffer on extracted parasitics (``RSZ-0075``).

Sign-off (``signoff run signoff/bfc_top.toml -j 6 --record``, 37 minutes) passed
27 checks: DRC, LVS, antenna, gate simulation, equivalence, RTL comparison,
crossings, coverage (100% lines and branches), mutants (93% and 95%), grid, IR
drop (0.415%), power (130.9 mW) and levels, with the signed-off tile of
tile-route-5. DRC failed only on its pending row, which had nothing left to
match. Open:

.. code-block:: text

   slack       setup/func/slow -0.36677 ns, set_word[127] to u_ingest.g_sram[7] power_squared_q[6]; 3 of 13293 endpoints, 0.699 ns in all
   electrical  slew 3 pins, _43282_/A 2.671 ns (at most 2.507)
               capacitance 3 pins, place15954/X 314.5 fF, fanout21207/X 302.7 fF (at most 300)
               fanout clkbuf_0_u_stream_rx.beat_clk and its twin, 16 loads each (at most 8)

The project's own checks on this database: the tile abstract and the scan flush
of every chain pass (four tile chains of 3,809 flops, two top chains of 2,828
and the fabric chain of 88); spine net length fails with 52 of 1,328
connections over 1.3, worst 2.31 (57.9 um routed for 25.1 um, from
``u_tile0/pbeam_data[29]`` through one buffer to its return register). The flat
timing and flat clock results are in the README's table.
