=====================================================================
top-route-7: SRAM pin hold cells, tree on Metal4 wires, locked ECO
=====================================================================

top-route-7 built the top at commit 4045317 on the signed-off tile of
tile-route-5 (``make top-eco_final`` at 8 threads; synthesis to placement at
aa1972b, whose inputs to those stages are the same). It carries the fixes that
top-route-5 and top-route-6 called for:

- Each SRAM data and address pin with 2 ns of setup to spare has a
  ``sg13g2_dlygate4sd3_1`` of its own beside the pin (807 cells), so no hold cell
  sits on a driver that also feeds other logic.
- The top's tree is built and balanced on Metal4's wire figures.
- The ECO locks every unchanged cell while it legalizes.

.. code-block:: text

   Timing at global route              setup -2.842 ns (tns -247.6), hold -0.199 ns
   Timing after repair at global route setup -0.357 ns (tns -1.78), hold +0.050 ns
   6_final (extracted)                 setup slow -0.201 ns (tns -0.42), hold slow -0.306 ns, fast -0.118 ns
   ECO                                 5 cells resized, 113 hold buffers, 261 nets routed again, 10.5 minutes
   7_final (extracted)                 setup slow -0.139 ns (tns -0.22), hold slow +0.083 ns, fast +0.028 ns

Every field channel stays at 58% or less (band 233 of 428 tracks beside
``u_ingest.u_sram3``, gap 120 of 206 beside the weight SRAM), so review item R3
is met.

The tree did not hold its balance once extracted. At the slow corner the flops
span 4.195 to 5.234 ns and the SRAMs 3.948 to 4.692 ns. The ingest's read-gate
branches run along their SRAM's edge on Metal2 and Metal3 and came out 0.4 to
0.5 ns later than the rest (gate to flop 1.04 ns on ``u_ingest.g_sram[2]``).
This led to the clock balance on the extracted tree in the ECO (run top-route-8).

Sign-off (``signoff run signoff/bfc_top.toml -j 6 --record``, 45 minutes, DRC
most of it) passed 26 checks, DRC, LVS, antenna, gate simulation, equivalence,
crossings, IR drop (0.415%), power (130.5 mW) and levels among them. It failed
antenna and DRC only on their pending rows, which had nothing left to match, and
left open:

.. code-block:: text

   slack       setup/func/slow -0.139 ns, set_word[123] to u_ingest.g_sram[7] power_squared_q[6]; 2 of 13293 endpoints
   electrical  slew 3 pins, worst _43282_/A 2.671 ns (at most 2.507)
               capacitance 2 pins, place15954/X 314.5 fF (300), u_weight_store.u_sram.u_macro/A_DOUT[1] 66.2 fF (64)
               fanout clkbuf_0_u_stream_rx.beat_clk and its twin, 16 loads each (8)

The beat gate's 128 flops came out of the tree builder on one root buffer with 32
loads, and the clock stage's split halves a buffer only once.

The project's own checks on this database: spine net length fails with 52 of
1,328 connections over 1.3 (worst 2.31, 57.9 um routed for 25.1 um, a return
net through one buffer); the tile abstract and the scan flush of every chain
pass. Flat timing and the flat clock check were run on top-route-8 only.
