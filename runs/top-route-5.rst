====================================================================
top-route-5: calibrated wire estimates, and an ECO that made it worse
====================================================================

top-route-5 was the clean rebuild of the top at commit 2f9d81d, on the signed-off
tile of tile-route-5, through the ECO and 7_final (``make top-eco_final`` at 8
threads). Three changes reached the top:

- The wire estimates take Metal5 at Metal4's figures (the platform's fit halves
  it, the extraction rules don't) and scale each corner's capacitance as its
  extraction is.
- The route stage repairs slew and capacitance at global route, with 20% margin.
- The field gap is 50.4 um and the east margin 24.72 um, so the die stays
  2764.80 x 2126.88 um.

The estimate now errs on the safe side. The repair at global route left -0.408
ns, and extraction gave -0.285 ns, against -0.039 ns and -1.428 ns in
top-route-4.

.. code-block:: text

   Timing at global route              setup -2.682 ns (tns -240.4), hold -0.173 ns
   Timing after repair at global route setup -0.408 ns (tns -1.48), hold +0.048 ns
   6_final (extracted)                 setup slow -0.285 ns (tns -1.10), hold fast -0.219 ns (tns -13.8)
   7_final (after the ECO)             setup slow -4.923 ns (tns -419.5), hold fast -0.008 ns

The five setup misses at 6_final run from ``u_corner_turn.set_word`` to the
ingest's squared-power registers. The repair had put a 1.12 ns hold cell
(``hold20277``, ``sg13g2_dlygate4sd3_1``) on ``set_word[48]`` for the
corner-turn SRAM's ``A_DIN`` hold, and the ingest load of the same net carries
it too. The hold misses at 6_final are at SRAM address and data pins, whose
clock lost most of its lead once extracted (slow: flops 3.808 to 4.852 ns, SRAMs
3.878 to 4.438 ns).

The ECO inserted 552 hold buffers and legalized the whole design around them,
which moved neighbours and sent 4,532 nets back to the router. One of them, from
``_42407_`` (``sg13g2_o21ai_1``) across 310 um of the corner-turn field, came
back with 0.522 pF of wire (0.179 pF before) and a slew of 7.9 ns, and the
corner turn's select path missed by 4.9 ns. 7_final of this run was not signed
off.

What followed (commit 4045317): each SRAM data and address pin with setup to
spare gets its own delay cell at the clock-tree stage, so no hold cell sits on a
driver's other loads; the ECO locks every unchanged cell around its
legalization; and the clock tree was rebuilt (run top-route-6).

The gap beside the tiles came to 125 to 129 nets against 206 tracks (61 to 63%)
at the north corner-turn and weight SRAMs. The band stays within 54%.
