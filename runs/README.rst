====
Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
corner (hold also at the fast corner once the clock tree exists) with 5% OCV and
the specification's uncertainty; before the clock tree, clocks are ideal and hold
at the SRAM inputs is not yet repaired. Area is the placed standard-cell area.
A record of each run is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `tile-place-1 <tile-place-1.rst>`_
     - 3b698e8
     - tile
     - detailed placement
     - -6.505
     - -2867.8
     - +0.196
     - not routed
     - not run
     - 536,656
   * - `tile-place-2 <tile-place-1.rst>`_
     - 9d13848
     - tile
     - detailed placement
     - +0.013
     - 0
     - +0.196
     - not routed
     - not run
     - 488,103
   * - `top-place-1 <top-place-1.rst>`_
     - 3b698e8
     - top
     - detailed placement
     - -0.417
     - -2.311
     - -0.745
     - not routed
     - not run
     - 622,381
   * - `top-place-2 <top-place-1.rst>`_
     - 9d13848
     - top
     - detailed placement
     - -0.354
     - -1.406
     - -0.744
     - not routed
     - not run
     - 636,472
   * - `tile-route-1 <tile-route-1.rst>`_
     - 0ba6c10
     - tile
     - GDS
     - -0.839
     - -63.4
     - +0.020 (fast)
     - 0
     - not run
     - not recorded
   * - `tile-route-2 <tile-route-1.rst>`_
     - 0ba6c10
     - tile
     - GDS, sign-off
     - -0.433
     - -3.51
     - +0.036 (fast)
     - 0
     - 0
     - 539,993
   * - `top-cts-1 <top-cts-1.rst>`_
     - 0ba6c10
     - top
     - clock tree
     - +0.004
     - 0
     - -0.090
     - not routed
     - not run
     - not recorded
   * - `top-route-1 <top-cts-1.rst>`_
     - 0ba6c10
     - top
     - global route, stopped
     - -8.163, -1.19 after repair
     - -527
     - -1.216
     - 2,690, then 0 with lower adjustments
     - not run
     - not recorded
   * - `tile-route-3 <tile-route-3.rst>`_
     - 948718d
     - tile
     - GDS, sign-off
     - -0.027
     - -0.070
     - +0.013 (fast)
     - 0
     - 0
     - 521,023
   * - `top-route-2 <top-route-2.rst>`_
     - 509f6a6, route 948718d
     - top
     - GDS, no sign-off
     - -1.378
     - -20.2
     - -0.215 (fast)
     - 0
     - not run
     - not recorded
   * - `tile-route-4 <tile-route-4.rst>`_
     - 6b0ded4
     - tile
     - GDS, sign-off
     - -0.084
     - -0.208
     - +0.030 (fast)
     - 0
     - 0
     - 516,616
   * - `top-route-3 <top-route-3.rst>`_
     - 948718d, ECO a12dee2
     - top
     - GDS after ECO, sign-off
     - -1.342
     - -9.27
     - +0.019 (fast)
     - 0
     - 1
     - 787,740
   * - `top-route-4 <top-route-4.rst>`_
     - 79f50bb
     - top
     - detailed route, stopped
     - -1.428
     - -48.8
     - -0.201 (fast)
     - 0
     - not run
     - not recorded
   * - `tile-route-5 <tile-route-5.rst>`_
     - 2f9d81d
     - tile
     - GDS, sign-off (PASS)
     - +0.107
     - 0
     - +0.088 (fast)
     - 0
     - 0
     - 520,101
   * - `top-route-5 <top-route-5.rst>`_
     - 2f9d81d
     - top
     - GDS after ECO
     - -0.285 (6_final), -4.923 (7_final)
     - -1.10, -419.5
     - -0.219, -0.008 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-6 <top-route-6.rst>`_
     - aa1972b
     - top
     - 6_final, stopped at the ECO
     - -1.238
     - -12.5
     - -0.144 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-7 <top-route-7.rst>`_
     - 4045317
     - top
     - GDS after ECO, sign-off
     - -0.139
     - -0.222
     - +0.028 (fast)
     - 0
     - 0
     - 787,241
   * - `top-route-8 <top-route-8.rst>`_
     - ff17362
     - top
     - GDS after ECO with clock balance, sign-off
     - -0.367
     - -0.699
     - +0.000 (fast)
     - 0
     - 0
     - 788,943
   * - `top-route-9 <top-route-9.rst>`_
     - after f8feed9
     - top
     - ECO and 7_final report, no sign-off
     - -0.380
     - -0.727
     - +0.000 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-10 <top-route-10.rst>`_
     - 63ea317
     - top
     - global route, stopped in the incremental route after its repair
     - -2.686 at global route, -0.419 after its repair
     - -353.661 at global route
     - -0.970 at global route
     - 0
     - not run
     - not recorded
   * - `top-route-11 <top-route-11.rst>`_
     - 89d9c3c
     - top
     - clock balance at global route, stopped in the incremental route
     - -2.691 at global route, -0.427 after its repair
     - -285.078 at global route
     - -0.362 at global route
     - 0
     - not run
     - not recorded
   * - `top-route-12 <top-route-12.rst>`_
     - d55d9f5
     - top
     - second global route after its repair, stalled in repair_antennas
     - -2.691 at global route, -0.427 after its repair
     - -285.078 at global route
     - -0.362 at global route
     - overflow over the north SRAMs after the repair
     - not run
     - not recorded
   * - `top-route-13 <top-route-13.rst>`_
     - 0f4ed18
     - top
     - GDS after ECO with clock balance at global route, sign-off without record
     - -0.880
     - -4.777
     - +0.022 (fast)
     - 0
     - 0
     - not recorded
   * - `top-route-14 <top-route-14.rst>`_
     - 9957796
     - top
     - GDS after ECO
     - -0.660 (6_final), -1.418 (7_final)
     - -1.684, -27.167
     - -0.150, -0.150 (fast) at 6_final
     - 0
     - not run
     - not recorded
   * - `top-route-15 <top-route-15.rst>`_
     - 53318e6
     - top
     - ECO on the 6_final of top-route-14
     - -1.258
     - -8.972
     - -0.087, -0.035 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-16 <top-route-16.rst>`_
     - 7b93add
     - top
     - ECO on the 6_final of top-route-14
     - -0.721
     - -5.275
     - +0.039, +0.035 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-18 <top-route-18.rst>`_
     - c8a4416
     - top
     - ECO on the 6_final of top-route-14, figures recorded
     - -0.658
     - -1.648
     - +0.104, +0.057 (fast)
     - 0
     - not run
     - 847,078
   * - `tile-release-1 <tile-release-1.rst>`_
     - 49ba8ba
     - tile
     - sign-off with the release bars, SIGNOFF PASS
     - +0.107
     - 0
     - +0.088 (fast)
     - 0
     - 0
     - 520,101
   * - `release-1 <release-1.rst>`_
     - 7b93add, ECO at c8a4416
     - both
     - make signoff: GDS, views, sign-off with the release bars (tile PASS, top FAIL on setup)
     - -0.658 (top), +0.107 (tile)
     - -1.648 (top)
     - +0.057 (top, fast), +0.088 (tile, fast)
     - 0
     - 0
     - 847,078 (top), 520,101 (tile)
   * - `top-route-19 <top-route-19.rst>`_
     - 6bba4f2
     - top
     - route stage, stopped in its antenna repair (one hold cell per endpoint at the tree and route stages)
     - -0.084 (4_cts), -2.744 (global route, before repair)
     - -0.198 (4_cts)
     - -0.168 (4_cts)
     - congested after the route stage's repair (3,340 gcells)
     - not routed
     - not recorded
   * - `top-route-20 <top-route-20.rst>`_
     - ae86010
     - top
     - route stage, stopped in its antenna repair (hold cells at load pins at the tree and route stages)
     - -0.084 (4_cts), -2.687 (global route, before repair)
     - -0.198 (4_cts)
     - -0.050 (4_cts)
     - congested after the route stage's repair (4,734 gcells)
     - not routed
     - not recorded
   * - `top-route-21 <top-route-21.rst>`_
     - b9e3c75
     - top
     - ECO on the 6_final of release-1 (sizing only, load-pin hold cells, chained balance)
     - -0.409
     - -1.421
     - +0.119, +0.047 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-22 <top-route-22.rst>`_
     - 0ef1d26
     - top
     - ECO on the 6_final of release-1 (fanout split after the diodes), figures recorded
     - -0.514
     - -1.590
     - +0.111, +0.050 (fast)
     - 0
     - not run
     - 848,911
   * - `release-2 <release-2.rst>`_
     - 0ef1d26
     - both
     - make signoff from one commit: GDS, views, sign-off with the release bars (tile PASS, top FAIL on setup)
     - -0.514 (top), +0.107 (tile)
     - -1.590 (top)
     - +0.050 (top, fast), +0.088 (tile, fast)
     - 0
     - 0
     - 848,911 (top), 520,101 (tile)
   * - `top-route-23 <top-route-23.rst>`_
     - 0ef1d26 with the driver-buffer search at ten paths per endpoint, not committed
     - top
     - ECO on the 6_final of release-1, THREADS=4
     - -0.510
     - -1.657
     - +0.104, +0.046 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-24 <top-route-24.rst>`_
     - 4b1b84f
     - top
     - ECO on the 6_final of release-1 (bus-bit net names)
     - -0.517
     - -1.496
     - +0.110, +0.044 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-25 <top-route-25.rst>`_
     - 4b1b84f with the driver-buffer search at ten paths per endpoint, not committed
     - top
     - ECO on the 6_final of release-1
     - -0.492
     - -1.659
     - +0.111, +0.048 (fast)
     - 0
     - not run
     - not recorded
   * - `release-3 <release-3.rst>`_
     - 8330dd6
     - both
     - make signoff from one commit on a new machine: GDS, views, sign-off with the release bars (tile PASS, top FAIL on setup)
     - -0.499 (top), +0.107 (tile)
     - -2.403 (top)
     - +0.055 (top, fast), +0.088 (tile, fast)
     - 0
     - 0
     - 850,720 (top), 520,101 (tile)
   * - `top-route-26 <top-route-26.rst>`_
     - 8330dd6 and the feed lag of 0860f6b
     - top
     - 7_final and views, from synthesis on release-3's tile; net length 46
     - -0.673
     - -2.056
     - +0.029, -0.052 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-27 <top-route-27.rst>`_
     - 8330dd6 and a change to the ECO, not kept
     - top
     - ECO on the 6_final of release-3
     - -0.514
     - -2.318
     - +0.124, +0.021 (fast)
     - 0
     - not run
     - not recorded
   * - `top-route-28 <top-route-28.rst>`_
     - 4a871bd
     - top
     - the two-part ECO (balance limited by setup, routed and extracted before the repairs) on top-route-26's 6_final; insertion 5.193 ns, skew 0.994 ns
     - +0.041
     - 0
     - +0.077, +0.045 (fast)
     - 0
     - not run
     - 813,756
   * - `top-route-29 <top-route-29.rst>`_
     - 4ebe73c
     - top
     - the balance's trim pass on top-route-28's 6_2_balance, then the ECO's repairs; insertion 4.198 to 4.865 ns, skew 0.667 ns, port registers from 4.336 ns
     - +0.037
     - 0
     - +0.079, +0.046 (fast)
     - 0
     - not run
     - 811,766
   * - `top-route-30 <top-route-30.rst>`_
     - 6e7583f and a change to the balance, not kept
     - top
     - the balance's first pass with twin buffers for the flops that hold a branch back, stopped after its extraction; port registers from 4.293 ns
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - `top-route-31 <top-route-31.rst>`_
     - 6e7583f and the port-register floor of the trim pass (committed after it)
     - top
     - the trim pass and the ECO's repairs on top-route-28's 6_2_balance; insertion 4.196 to 4.866 ns, skew 0.670 ns, port registers from 4.423 ns
     - +0.040
     - 0
     - +0.078, +0.026 (fast)
     - 0
     - not run
     - 811,857
   * - `release-6 <release-6.rst>`_
     - 6e7583f
     - both
     - make signoff from one commit: GDS, views, sign-off with the release bars (tile PASS, top FAIL on the clock slew at the typical corner, 4 pins)
     - +0.037 (top), +0.107 (tile)
     - 0 (top)
     - +0.046 (top, fast), +0.088 (tile, fast)
     - 0
     - 0
     - 811,770 (top), 520,101 (tile)
   * - `top-route-32 <top-route-32.rst>`_
     - 6e7583f and a scratch script on release-6's 7_final
     - top
     - three clock leaf buffers moved to their flops, the changed nets routed again; signoff's clocks, slack and electrical checks pass
     - +0.022
     - 0
     - +0.079, +0.046 (fast)
     - 0
     - not run
     - not recorded
   * - `release-7 <release-7.rst>`_
     - a693761
     - both
     - make signoff from one commit, RTL of 88e6ca7: tile PASS, top FAIL on slack, electrical and record (ECO-moved ingest registers)
     - -0.749 (top), +0.107 (tile)
     - -1.361 (top)
     - +0.033 (top, fast), +0.088 (tile, fast)
     - 0
     - 0
     - 810,730 (top), 520,101 (tile)
   * - `release-8 <release-7.rst>`_
     - a693761
     - both
     - make signoff from one commit on another machine: the same figures as release-7
     - -0.749 (top), +0.107 (tile)
     - -1.361 (top)
     - +0.033 (top, fast), +0.088 (tile, fast)
     - 0
     - 0
     - 810,730 (top), 520,101 (tile)
   * - `release-9 <release-9.rst>`_
     - 3b6d627 on release-8's build (ECO, final and views rerun)
     - top
     - resized cells moved over 20 um put back, far driver buffers taken out; slack, electrical, clocks pass; grid, routing, IR fail (orientation of the cells put back)
     - +0.072
     - 0
     - +0.031 (fast)
     - 0
     - not reported (stopped)
     - 810,530
   * - `release-10 <release-10.rst>`_
     - 05ae6d7 on release-8's build (ECO, final and views rerun)
     - top
     - the cells put back take their old orientation too: top SIGNOFF PASS (31 checks), flat timing and insertion pass, spine net length fails (34)
     - +0.082
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - 810,530
   * - `release-11 <release-11.rst>`_
     - 208182d
     - both
     - make signoff from one commit with the current ECO: tile and top SIGNOFF PASS (29 and 31 checks), flat timing and insertion pass, spine net length fails (34)
     - +0.082 (top), +0.107 (tile)
     - 0
     - +0.031 (top, fast), +0.088 (tile, fast)
     - 0
     - 0
     - 810,527 (top), 520,101 (tile)
