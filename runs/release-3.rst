==========================================================================
release-3: make signoff from one commit, start to end
==========================================================================

``make signoff THREADS=8`` from a clean checkout of commit 8330dd6 with an
empty build folder on a new machine, started at 09:44 and left alone to its
end: no file of the checkout changed during the run. Against release-2 it
carries two changes: the ECO's driver-buffer candidates are the long nets
whose driver pin has under 0.2 ns of setup slack (c3689b2), and the corner
turn's word gate runs 0.15 ns early like the return gate (8330dd6). Stage
times, with run top-route-26 beside it on the same machine:

.. code-block:: text

   bfc_tile: route done in 1788 s
   bfc_top: cts done in 455 s
   bfc_top: route_clock done in 571 s
   bfc_top: route done in 4452 s
   bfc_top: eco done in 5031 s
   bfc_top: eco_final done in 98 s
   bfc_top: views done in 262 s

Tile
====

``signoff run signoff/bfc_tile.toml --release -j 4``, while the top was built.
Its figures equal those of release-2 to the last digit:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=5.201e+05 wire_length_um=1.2951e+06 power_mw=16.471 period_ns=7.2727
            setup_slack_ns=0.10677 hold_slack_ns=0.088141 timed_endpoints=15898 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bfc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top
===

``signoff run signoff/bfc_top.toml --release -j 8``, on the tile above:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 301 s
         fail setup/func/slow_1p08V_125C: -0.49922 ns (at least 0), u_ingest.g_sram[4].data_q[13]$_DFF_P_/Q to
              u_ingest.u_sram4.u_macro/A_DIN[28]; 15 of 13295 endpoints miss, by 2.403 ns in all
   PASS  power        4 of 4 items passed, 695 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  lvs          12 of 12 items passed, 1633 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8.5072e+05 wire_length_um=3.4578e+06 power_mw=134.24 period_ns=7.2727
            setup_slack_ns=-0.49922 hold_slack_ns=0.054777 timed_endpoints=27787 exceptions=18 excepted_endpoints=352
   SIGNOFF FAIL bfc_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults

Everything but setup passes, as in release-2: DRC, LVS, antenna, grid, IR
drop (0.27%, 3.26 mV), power (134.2 mW with the four tiles at 16.47 mW),
the electrical limits, hold at both corners (+0.055 ns at fast), clocks,
crossings, equivalence, RTL comparison, gate simulation, bench, coverage and
mutants. The record check compares with the figures of run top-route-22 and
passes within its bounds. After the run, ``runs/signoff.csv`` was recorded
from this build (``signoff run signoff/bfc_top.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,sdc``, in a
checkout of 8330dd6, commit c9da6de).

The set word is closed. ``set_word[43]`` now drives its field wire through
``eco_drive_24`` (55 driver buffers in all), and no set-word path is among
the 15 that miss. The misses are the ingest's read-modify-write into the
SRAM data pins: ``u_ingest.g_sram[4].data_q[13]`` to ``u_sram4`` (-0.499 ns)
and ``u_ingest.first`` to ``u_sram5`` (-0.441 ns). On the first path:

.. code-block:: text

   0.276    3.748 ^ clk_branch_delay_135/X (sg13g2_dlygate4sd1_1)
   0.247    3.995 ^ clk_balance_delay_121/X (sg13g2_dlygate4sd1_1)      ECO balance
   0.149    4.144 ^ clk_balance_delay_121_1/X (sg13g2_buf_4)            ECO balance
   0.219    4.501 ^ u_ingest.g_sram[4].u_read_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.003    5.103 ^ u_ingest.g_sram[4].data_q[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.370    5.473 ^ u_ingest.g_sram[4].data_q[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.633    6.106 ^ hold20373/X (sg13g2_dlygate4sd3_1)                  route stage hold repair
   0.638    6.744 ^ hold21809/X (sg13g2_dlygate4sd3_1)                  route stage hold repair
   ...
   0.685   12.127 ^ hold19665/X (sg13g2_dlygate4sd3_1)
   0.671   12.878 v hold19666/X (sg13g2_dlygate4sd3_1)
   0.000   12.879 v u_ingest.u_sram4.u_macro/A_DIN[28]
   0.175   11.669 ^ clk_sram_4/X (sg13g2_buf_8)                         capture, SRAM clock pin

Two causes stack on it. The route stage's ``repair_timing -hold`` put two
delay cells at the read register's output, where every path from it passes
them, and two more on the carry path, 2.6 ns in all; and the ECO's balance
then added two stages (0.40 ns) in front of that read gate, so the register
launches 0.7 ns after the SRAM's clock pin where the plan has 0.3 ns. The
ECO's own estimate had the worst setup at -0.075 ns after its repairs (run
top-route-27, the same database), so the added stages, which have no
parasitics there, came out slower once extracted.

Own checks
==========

.. code-block:: text

   all                     20912 sinks  min  4.414  max  5.075  skew  0.661 ns
   port registers            209 sinks  min  4.704  max  4.895  skew  0.191 ns
   PASS  compute clock insertion
   FAIL  flat timing, mode func, corner slow_1p08V_125C: 1 of 4 checks missed   (setup -0.499 ns)
   PASS  flat timing, mode func, corner fast_1p32V_m40C
   PASS  flat timing, mode shift, corner slow_1p08V_125C
   PASS  flat timing, mode shift, corner fast_1p32V_m40C
   PASS  every floorplan check of both levels
   FAIL  spine net length: 214 of 1328 connections over 1.3, 214 misses in all
         worst 9.921 (150.6 um routed, 15.2 um Manhattan, 1 buffer) u_feed.feed_data[136] -> u_tile1/feed_data[28]
   RESET X CHECK PASS (RTL and gate level)
   SCAN FLUSH PASS (tile and top)
   SRAM RESET QUERY PASS (synthesized netlist and placed database)
   PASS  tile abstract
   make: *** [Makefile:166: signoff] Error 1

The latest sink is a flagger group gate's flop at 5.075 ns, 0.025 ns under
the cap. The field channel beside the weight SRAM uses 127 of 206 tracks
(62%, review R3).
