==========================================================================
release-1: make signoff, release 1.0
==========================================================================

release-1 is the ``make signoff`` run from which release 1.0 is made. It
started from a clean checkout of commit 7b93add with an empty build folder
(THREADS 8). Before its ECO stage began, the checkout was moved to commit
c8a4416, which changes only ``flow/eco.tcl`` and run records, so that the ECO
ran with the fixes found in top-route-16 to -18 while the earlier stages were
running. make's stamps hash every stage's inputs, and no stage before the ECO
reads a file that changed, so the build is that of commit c8a4416. Before the
top's sign-off began, ``signoff/pending`` and ``runs/signoff.csv`` in the
checkout were replaced by those of commit aff1efa (the open items at the
figures of top-route-18, and those figures recorded). A run of one commit from
start to end has not been made.

The tile rebuilt bit for bit (its GDS and LEF equal those of the earlier
builds of tile-route-5), and the top's 6_final equals that of top-route-14,
whose ECO in top-route-18 ran with the same script. Stage times:

.. code-block:: text

   bfc_tile: route done in 1142 s       (tile, 22 minutes in all)
   bfc_top: cts done in 345 s
   bfc_top: route_clock done in 378 s
   bfc_top: route done in 2341 s
   bfc_top: eco done in 1709 s
   bfc_top: views done in 115 s

Tile
====

``signoff run signoff/bfc_tile.toml --release -j 4``, while the top was built:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=5.201e+05 wire_length_um=1.2951e+06 power_mw=16.471 period_ns=7.2727
            setup_slack_ns=0.10677 hold_slack_ns=0.088141 timed_endpoints=15898 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bfc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top
===

``signoff run signoff/bfc_top.toml --release -j 8``, 26 minutes, on the tile
above:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 116 s
         fail setup/func/slow_1p08V_125C: -0.65814 ns (at least 0), u_corner_turn.set_word[45]$_DFF_P_/Q to
              u_ingest.g_sram[2].g_input[1].power_squared_q[6]$_DFF_P_/D; 6 of 13295 endpoints miss, by 1.648 ns in all
   PASS  electrical   19 of 19 items passed, 115 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  lvs          12 of 12 items passed, 743 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bfc_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults

Everything but setup passes: DRC, LVS, antenna, grid, IR drop (VSS 0.30%,
3.61 mV; VDD 0.17%, 2.08 mV), power, electrical limits, hold at both corners
(+0.057 ns at fast), clocks, crossings, equivalence, RTL comparison, gate
simulation, bench, coverage and mutants. With the release bars, the open setup
row in ``signoff/pending`` counts as a failure. The record check compares the
figures with those recorded from top-route-18 and finds them equal: the
release build repeats that run's database bit for bit (7_final.def and GDS
equal).

Own checks
==========

``make signoff`` ends with the project's own checks on the same build, and
fails, as it must while any of them or a sign-off fails:

.. code-block:: text

   all                     20912 sinks  min  4.267  max  5.022  skew  0.754 ns
   port registers            209 sinks  min  4.553  max  4.797  skew  0.244 ns
   FAIL  compute clock insertion: 1 of its checks missed        (skew 0.754 ns over 0.7 ns)
   FAIL  flat timing, mode func, corner slow_1p08V_125C: 1 of 4 checks missed   (setup -0.658 ns)
   PASS  flat timing, mode func, corner fast_1p32V_m40C        (hold +0.057 ns)
   PASS  flat timing, mode shift, corner slow_1p08V_125C
   PASS  flat timing, mode shift, corner fast_1p32V_m40C
   PASS  floorplan checks of both levels
   FAIL  spine net length: 138 of 1328 connections over 1.3, 138 misses in all
   RESET X CHECK PASS (RTL and gate level)
   SCAN FLUSH PASS (tile 159 s; top 1177 s, every chain, 5744 top flops and four tiles)
   SRAM RESET QUERY PASS (synthesized netlist and placed database, 1040 flops in the SRAMs' input cones)
   PASS  tile abstract
   make: *** [Makefile:166: signoff] Error 1

The insertion cap and the port-register window pass, and the skew misses by
0.054 ns between the earliest SRAM clock pin and the latest top flops. The
net-length misses are feed connections through one hold cell of the ECO,
worst 7.46 (106.9 um routed for 14.3 um, ``u_feed.feed_data[342]`` to
``u_tile3/feed_data[18]``).

Hand-off
========

``make views`` wrote the GDS, LEF, Liberty at three corners, the netlists with
and without supply pins, the SPEF at three corners and the SDC of both modes
for both levels into the hand-off folder. The integration notes describe them
with the figures of this run.

What was not run
================

No single-commit ``make signoff`` from start to end was made at commit
c8a4416; the equality of 7_final with top-route-18 and of the tile with its
earlier builds is the evidence that such a run would give the same database.
