==========================================================================
release-9: release-8's build with the ECO stage rerun at commit 3b6d627
==========================================================================

Not a clean ``make signoff``. Release-8's build (commit a693761) was copied
whole, the checkout moved to commit 3b6d627, whose only flow change is
``flow/eco.tcl``, and ``make top-eco_final views THREADS=8`` reran the stages
whose inputs had changed: eco, eco_final and views. The tile and every top
stage before the ECO are release-8's. The top's sign-off ran with the tile's
sign-off folder of release-8 (the same tile build).

The ECO now legalizes its resized cells and driver buffers before the hold
cells. Of the 27 existing cells that legalization moved, 18 had moved over
20 um and got their old master and place back, among them the three ingest
registers of release-8's setup misses (338.8, 229.1 and 219.8 um); then 3 of
the 32 driver buffers stood over 100 um from their drivers (228.6, 185.0 and
171.5 um) and were taken out, and the other 29 were within 50.8 um. The
ECO's log then read 190 hold cells and 467 nets routed again.

7_final summary (the flow's own timing of the extracted top):

.. code-block:: text

   setup slow wns    0.072 ns  tns     0.000 ns
   hold  slow wns    0.135 ns  tns     0.000 ns
   setup fast wns    2.601 ns  tns     0.000 ns
   hold  fast wns    0.031 ns  tns     0.000 ns

``signoff run signoff/bfc_top.toml --release -j 12``, stopped after the
checks below had reported, once the fault was found; DRC, LVS, levels and
record had not reported:

.. code-block:: text

   FAIL  grid         5 of 7 items passed
         fail connected/VSS: 94 pins and shapes are cut off: u_corner_turn.set_word[14]$_DFF_P_/VSS, place16642/VSS, wire21388/VSS, u_ingest.g_sram[3].data_q[33]$_DFF_P_/VSS, _26266_/VSS and 89 more
         fail connected/VDD: 98 pins and shapes are cut off: ...
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   ERROR ir           0 of 2 items passed    (VDD and VSS not in one piece; see the check grid)
   FAIL  routing      5 of 6 items passed
         fail shorts: 1 shorts: VDD to VSS on Metal1 at 29.280 1220.940 um

Setup, hold, the electrical limits and the clocks pass. The cells cut off
the grid are the ones the ECO put back: it restored their place but not
their orientation, and legalization had moved them to rows of the other
orientation, so their rail pins lay on the wrong rails. Commit 05ae6d7
restores the orientation too (run release-10). A first sign-off attempt on
this build, without the tile's sign-off folder, is not counted: its levels
and power checks had no tile to read.

The picture ``runs/release-9.png`` is drawn by ``flow/image.py`` with
``-rd kind=routed`` from this build's 7_final.def.
