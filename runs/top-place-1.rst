====================================================
top-place-1 and top-place-2: the ingest write path
====================================================

top-place-1 (commit 3b698e8) placed the top on the planned floorplan: the SRAM
column in facing pairs on the west, the tiles R0 in the north row and MX in the
south row, and the spine between them. Setup WNS was -0.417 ns on ``clk``, TNS
-2.311 ns. Hold was -0.745 ns at 523 SRAM ``A_DIN`` and ``A_ADDR`` pins, as the
plan expects before the clock tree.

Two flow faults showed in the paths. ``repair_timing`` strung up to 15 single-load
buffers in series on one net (about 1.7 ns), and ``repair_design`` skipped the
``scan_en`` net under case analysis, leaving 11.25 ns slew at the clock-gate test
pins. The flow now removes the chains after the first repair pass and repairs
again with ``-skip_buffering``, and lifts case analysis during ``repair_design``.

top-place-2 (commit 9d13848) reached -0.354 ns, inside the target of -0.36 ns
by 6 ps. Every path within 0.06 ns of the worst was the ingest read-modify-write:

.. code-block:: text

   -0.354   u_corner_turn.set_word[79] -> u_ingest.u_sram4.u_macro/A_DIN[57..63]   38-42 levels

The sum went from the held set word through the squarer, the second squarer and
a 19-bit add straight into the SRAM data pins. The clock tree will make this worse,
since the SRAM clock pins are planned to lead their neighbours by about 0.3 ns.

Fix, in the ingest RTL (commit 8bf22dd): each sample's power, squared power and
invalid bit are registered at edge a + 2, one cycle after the set word settles, so
the write cycle keeps only the adds. The slot schedule is unchanged; the bench
(10 of 10) and the interval-3 run (2 of 2) pass. The next top run measures the
gain.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - setup WNS / TNS on clk (ns)
     - -0.417 / -2.311
     - -0.354 / -1.406
   * - setup WNS on fabric_clk (ns)
     - +0.077
     - +1.060
   * - hold WNS (ns), ideal clocks
     - -0.745
     - -0.744
   * - die (um)
     - not recorded
     - 2,694 x 2,073
