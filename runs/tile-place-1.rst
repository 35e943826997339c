=========================================
tile-place-1 and tile-place-2: tile size
=========================================

tile-place-1 took the first tile RTL (commit 3b698e8) through the flow to
detailed placement. Synthesis gave 29,614 cells without buffers and ties,
against the specification's estimate of 16,500, and 3,793 flops. Placed timing at
the slow corner was far off:

.. code-block:: text

   setup wns clk            -6.505 ns
   setup tns all          -2867.829 ns
   slack    depth  startpoint              endpoint
   -6.505   40     feed_first_q$_DFF_PN0_/Q  u_beam.term_im[3][23]$_DFF_P_/D
   -4.712   32     phase[1]$_DFF_PN0_/Q      g_mac[4].u_mac.product_im[7]$_DFF_P_/D

The worst 40 paths all ended in the beam terms or the MAC products, 30 to 40
logic levels deep. The beam products were written at full width, and every cross
product had an adder of its own, so both the size and the depth came from the
arithmetic rather than the schedule.

Fix, in the tile RTL (commit 32294be): a radix-4 Booth form of each 8 x 4-bit
beam term with two inputs summed before the term register, and one shared
accumulator adder per MAC unit whose accumulator is chosen by the slot. The Booth
term was compared with the plain product over all 2^24 inputs with no mismatch.

tile-place-2 (commit 9d13848, flow at its first complete version) then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-1
     - tile-place-2
   * - cells without buffers and ties
     - 29,614
     - 23,672
   * - flops
     - 3,793
     - 3,617
   * - setup WNS / TNS (ns)
     - -6.505 / -2867.8
     - +0.013 / 0
   * - placed utilization
     - 62%
     - 66% (58% at the floorplan)

The worst path of tile-place-2 runs from ``feed_first_q`` through the weight
select into the beam half-sums (34 to 47 levels, +0.013 ns). ``feed_first``
picks the pending weight set for the first sample of a channel and fans out to
every weight multiplexer. It leaves little margin for the clock tree and routing.

``MAC_UNITS`` stays at 8. At 9 and 10 the tile grows (21,092 and 21,682 cells in
a plain ABC mapping of the same RTL, against 20,406 at 8), and 6 or 7 would miss
the sample rate. The tile remains 1.43 times the estimate because of the 64
beam multiplies, which no value of ``MAC_UNITS`` changes. The specification's
size table now gives these figures.
