==========================================================================
release-6: make signoff from one commit, start to end
==========================================================================

``make signoff THREADS=8`` from a clean checkout of commit 6e7583f with an
empty build folder, started at 18:12 and left alone to its end: no file of
the checkout changed during the run. (Release-4 and release-5, clean runs of
4a871bd and 4ebe73c, were stopped in their tile and top stages when a later
commit superseded them; they gave no figures.) Against release-3 it carries
the feed gate's 0.1 ns lag (0860f6b) and the two-part ECO (4a871bd,
4ebe73c): the clock balance limited by setup slack, routed and extracted,
trimmed once on that extraction and extracted again before the repairs.
Stage times, with experiments beside it on the same machine until 20:00:

.. code-block:: text

   bfc_tile: route done in 2008 s
   bfc_top: cts done in 505 s
   bfc_top: route_clock done in 516 s
   bfc_top: route done in 3426 s
   bfc_top: eco_clock done in 739 s
   bfc_top: eco_clock_final done in 103 s
   bfc_top: eco_trim done in 627 s
   bfc_top: eco_trim_final done in 86 s
   bfc_top: eco done in 1399 s
   bfc_top: eco_final done in 94 s
   bfc_top: views done in 146 s

The route stage's results equal run top-route-26's (the same 6_final
summary), and the ECO's equal run top-route-29's (6_4_trim and 7_final
summaries to the last digit), which ran the same stages at 6 threads.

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

   FAIL  clocks       14 of 16 items passed, 379 s
         fail slew/func/typ_1p20V_25C: 154.25 ps (at most 150), u_flagger.g_engine[2].u_engine.multiplicand[7]$_DFF_P_/CLK; 4 of 5758 pins over
         fail slew/shift/typ_1p20V_25C: 154.25 ps (at most 150), u_flagger.g_engine[2].u_engine.multiplicand[7]$_DFF_P_/CLK; 4 of 5758 pins over
   PASS  ir           2 of 2 items passed, 810 s          (0.276%, 3.31 mV)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8.1177e+05 wire_length_um=3.2228e+06 power_mw=133.17 period_ns=7.2727
            setup_slack_ns=0.036735 hold_slack_ns=0.046436 timed_endpoints=27787 exceptions=18 excepted_endpoints=352
   SIGNOFF FAIL bfc_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults

Setup (+0.037 ns) and hold (+0.046 ns) meet at the top for the first time in a
release run, and DRC, LVS, antenna, grid, IR drop, power (133.2 mW with the
four tiles at 16.47 mW), the electrical limits, crossings, equivalence, RTL
comparison, gate simulation, bench, coverage and mutants pass. The record
check compares with the figures of run top-route-29 (commit 6e7583f) and
passes.

The clocks check fails on the clock slew at the typical corner, which the
flow does not time (it repairs at the slow and fast corners): four flops of
the flagger engine 2's operand gate, at the far end of one leaf net. At the
typical corner ``clkbuf_3_7_0_u_flagger.g_engine[2].u_engine.operand_clk``
(``sg13g2_buf_16``) drives four clock pins over 0.221 pF, with 0.052 ns of
slew at its output and 0.154 ns at ``multiplicand[7]``: the wire, not the
buffer, makes the slew. The leaf net comes from the tree stage, which the
ECO does not change. Release-3 passed this check with another tree (its
commit had no feed lag).

Own checks
==========

.. code-block:: text

   flat timing func slow     setup +0.037 ns, hold +0.079 ns      PASS
   flat timing func fast     setup +2.617 ns, hold +0.046 ns      PASS
   flat timing shift slow    setup +6.277 ns, hold +0.079 ns      PASS
   flat timing shift fast    setup +6.968 ns, hold +0.046 ns      PASS
   clock insertion           all sinks 4.198 to 4.865 ns, skew 0.667 ns; port registers 4.336 to 4.760 ns   FAIL
   net length                45 of 1,328 spine connections over 1.3 (worst 2.68)                           FAIL
   floorplan (both levels), reset X check (both), scan flush (both levels, every chain)                   PASS
   SRAM reset query (both levels), tile abstract (573 items equal, 338 pins)                               PASS

The port registers miss their window by 0.064 ns at the corner turn's row
registers, as in run top-route-29; the change committed after 6e7583f (run
top-route-31) takes them to 4.423 ns. ``make signoff`` ends with exit 1 on
these two own checks and the top's sign-off.

After the run, the routed picture (``runs/release-6.png``) was drawn by
``flow/image.py`` with ``-rd kind=routed`` from this build's 7_final.def.
