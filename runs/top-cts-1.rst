================================================================
top-cts-1 and top-route-1: designed clock tree, field congestion
================================================================

The top's clock tree is a trunk along the spine from the west clock pin to the
four tile clock pins, with branches north and south through the field. The tile
pins are fed earlier than the top's flops by the tile's own insertion delay, and
the SRAM clock pins lead their flops (review R2).

The stock tree builder first spread the top's flops from 4.94 to 5.43 ns at the
slow corner: the branches behind clock gates ranged from 4.97 to 5.43 ns, and a
trunk tap on a weak delay cell added about 0.5 ns. The gated branches were
rebalanced, the tap became a buf_4, and a mix-up between the tiles and their trim
buffers was fixed. top-cts-1 (the last clean top stage of this session) gave, on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - sinks
     - slow (ns)
     - fast (ns)
   * - top flops
     - 4.53 to 5.00 (mean 4.75)
     - 2.08 to 2.42
   * - SRAM clock pins
     - 4.36 to 4.75
     - 2.01 to 2.27
   * - tile clock pins
     - 3.43 to 3.56
     - 1.52 to 1.63
   * - fabric clock flops
     - 0.59 to 0.61
     -

With the tile's own insertion added, the flat estimate is 4.36 to 5.00 ns at the
slow corner (skew about 0.65 ns), with the port registers inside the 4.4 to 5.1 ns
window. This is an estimate from the two reports; the flat insertion script has
not run on it. The SRAM lead is 0.27 to 0.32 ns on most macros; ``u_sram0`` and
``u_sram1`` of the ingest got less, and ``u_sram0`` ends about 0.07 ns late after
legalization. Setup at this stage was +0.004 ns and hold -0.090 ns on placement
estimates.

top-route-1 tried global routing on Metal2 to Metal5 from an earlier tree:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion
   total overflow 2,690 (layer adjustments Metal2 0.5, Metal3 0.4, Metal4 0.2, Metal5 0.15)

1,796 of the overflowing routing cells were vertical wires forced over SRAMs,
and the west band and the gap beside the tiles were full. With lower layer
adjustments (Metal2 0.15, Metal3 0.3, Metal4 0.05, Metal5 0.1) global routing
ended with no overflow, but the vertical channels of the field broke their
budget of 60% of raw tracks (review R3):

.. code-block:: text

   sram                                 channel   nets  tracks    use
   u_corner_turn.u_sram_n1.u_macro      band     215     260    83%
   u_corner_turn.u_sram_n1.u_macro      gap       96     102    94%
   u_weight_store.u_sram.u_macro        gap       97     102    95%
   u_corner_turn.u_sram_s0.u_macro      gap       93     102    91%

About 311 nets cross the north corner-turn SRAM's height, against the plan's
estimate of 160. Timing at that global route was far off (setup -8.163 ns, TNS
-527 ns, hold -1.216 ns); repair brought setup to -1.19 ns and added about 1,600
hold cells, and the incremental global route after it sat on one core for more
than 12 minutes, so the run was stopped.

What follows: the field needs a floorplan decision before the top can route with
timing. The band and the gap must be widened, or the corner-turn and weight
interface registers moved so that fewer wires cross the SRAM rows; the crossing
count per SRAM is in the flow's field-channel report and should be brought under
60% before the next route.
