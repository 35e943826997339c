==========================================================================
release-2: make signoff from one commit, start to end
==========================================================================

``make signoff THREADS=8`` from a clean checkout of commit 0ef1d26 with an
empty build folder, started at 06:12 and left alone to its end: no file of
the checkout changed during the run. Stage times:

.. code-block:: text

   bfc_tile: route done in 1088 s       (tile, 21 minutes in all)
   bfc_top: cts done in 300 s
   bfc_top: route_clock done in 316 s
   bfc_top: route done in 1725 s
   bfc_top: eco done in 2591 s
   bfc_top: eco_final done in 88 s
   bfc_top: views done in 109 s

The tile rebuilt bit for bit (its 6_final GDS equals that of release-1), the
top's 6_final GDS equals release-1's, and its 7_final GDS and DEF equal those
of run top-route-22, whose figures ``runs/signoff.csv`` records.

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

``signoff run signoff/bfc_top.toml --release -j 8``, on the tile above:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 205 s
   FAIL  slack        35 of 36 items passed, 206 s
         fail setup/func/slow_1p08V_125C: -0.51372 ns (at least 0), u_corner_turn.set_word[43]$_DFF_P_/Q to
              u_ingest.g_sram[2].g_input[1].power_squared_q[6]$_DFF_P_/D; 9 of 13295 endpoints miss, by 1.59 ns in all
   PASS  power        4 of 4 items passed, 453 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  lvs          12 of 12 items passed, 782 s
   PASS  drc          3 of 3 items passed, 817 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8.4891e+05 wire_length_um=3.4922e+06 power_mw=133.91 period_ns=7.2727
            setup_slack_ns=-0.51372 hold_slack_ns=0.049814 timed_endpoints=27787 exceptions=18 excepted_endpoints=352
   SIGNOFF FAIL bfc_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults

Everything but setup passes: DRC, LVS, antenna, grid, IR drop (VSS 0.30%,
3.62 mV; VDD 0.17%, 2.08 mV), power (133.9 mW with the four tiles at 16.47
mW), the electrical limits (the fanout split of top-route-22 holds), hold at
both corners (+0.050 ns at fast), clocks, crossings, equivalence, RTL
comparison, gate simulation, bench, coverage and mutants.

Own checks
==========

``make signoff`` ends with the project's own checks on the same build, and
fails, as it must while any of them or a sign-off fails:

.. code-block:: text

   all                     20912 sinks  min  4.392  max  5.073  skew  0.682 ns
   port registers            209 sinks  min  4.643  max  4.924  skew  0.281 ns
   PASS  compute clock insertion
   FAIL  flat timing, mode func, corner slow_1p08V_125C: 1 of 4 checks missed   (setup -0.514 ns)
   PASS  flat timing, mode func, corner fast_1p32V_m40C        (hold +0.050 ns)
   PASS  flat timing, mode shift, corner slow_1p08V_125C
   PASS  flat timing, mode shift, corner fast_1p32V_m40C
   PASS  every floorplan check of both levels (no FAIL line)
   FAIL  spine net length: 153 of 1328 connections over 1.3, 153 misses in all
   RESET X CHECK PASS (RTL and gate level)
   SCAN FLUSH PASS (tile 120 s; top 931 s, every chain, 5744 top flops and four tiles)
   SRAM RESET QUERY PASS (synthesized netlist and placed database, 1040 flops in the SRAMs' input cones)
   PASS  tile abstract
   make: *** [Makefile:166: signoff] Error 1

The insertion cap, the port-register window and the skew pass: the SRAM
clock pins now start at 4.392 ns (4.267 ns in release-1). The net-length
misses are feed connections through one hold cell of the ECO, worst 7.45
(106.8 um routed for 14.3 um, ``u_feed.feed_data[342]`` to
``u_tile3/feed_data[18]``).

What was not run
================

The integration notes were not brought to this run's views. The ECO fix of
run top-route-23 (bus-bit net names) is not in this run.
