==========================================================================
top-route-13: the current flow with the frozen RTL
==========================================================================

top-route-13 separates the two changes behind the stalls of top-route-10 to
top-route-12: the ingest's sample-word copies in the RTL, and the session's
flow for the top (tree stage, clock balance at global route, repair margins,
spine alignment, port diodes). It builds the top from synthesis with the frozen
RTL of commit d45628a and the flow of commit d55d9f5, which together are the
commit that withdraws the copies.

.. code-block:: text

   synth        27,423 cells without buffers and ties, 5,758 flops
   route_clock  Extracted tree: 5663 flops at 4.586 to 5.420 ns, mean 4.851 ns
                Clock balance: branch target 4.800 ns
   route        Timing at global route: worst slack max -2.816, min -0.160, tns max -257.299
                repair at global route: -0.479 ns on 5 endpoints, u_ingest.g_sram[7] power_squared_q[6]; 43 hold buffers
                second global route: no congestion warning
                antennas: 179, then 13, then 2 violations; 0 after the third round
                field channels: worst the gap beside u_weight_store.u_sram, 125 of 206 tracks (61%)

With the frozen RTL the second global route after the repair finishes without
overflow, and the antenna repair's incremental routes finish in seconds, where
with the copies they ran for over 40 minutes. The copies are therefore what
took the field over its capacity: each of their 128 input wires runs up or down
the column to its SRAM. They were withdrawn.

The setup at global route is no better than with the copies (-2.816 ns before
the repair), so the session's tree stage, not the RTL, moved the global-route
timing from the -0.357 ns of top-route-8. The repair at global route brings it
to -0.479 ns on five endpoints, the same path as in top-route-8.

The run went on to GDS and through the ECO (``make top-eco_final``, detailed
route 36 minutes, ECO 28 minutes):

.. code-block:: text

   6_final  setup slow -1.192 ns (tns -7.362), hold slow -0.165, fast -0.139
            clk slow: flops 4.312 to 4.777 ns, SRAMs 4.140 to 4.712 ns, tile pins 3.288 to 3.356 ns
            worst: u_beam_sum.return_data[2][99] (clock 4.864 ns) to u_beam_sum.sum[14] (clock 4.368 ns)
   eco      Extracted tree: 5663 flops at 4.312 to 4.777 ns, mean 4.561 ns
            Clock balance: branch target 4.704 ns; 157 stages removed, swapped or added
            [WARNING RSZ-0075] makeBufferedNet failed for driver _49415_/Y (and others)
            Driver buffers: 4 on long nets that miss setup, slew or capacitance
            Nets routed again: 703
   7_final  setup slow -0.880 ns (tns -4.777), hold slow +0.119, fast +0.022
            clk slow: flops 4.524 to 5.047 ns, SRAMs 4.387 to 4.721 ns

The project's own checks on 7_final, with the flow's extraction for the top and
the sign-off parasitics of the tile:

.. code-block:: text

   all                     20912 sinks  min  4.387  max  5.047  skew  0.660 ns
   port registers            209 sinks  min  4.556  max  5.047  skew  0.491 ns
   PASS  compute clock insertion
   FAIL  spine net length: 301 of 1328 connections over 1.3, 301 misses in all
   PASS  tile abstract

The balance on the global routes and in the ECO brings the flat skew under
0.7 ns for the first time (0.817 ns in top-route-8), with the insertion under
5.1 ns and the port registers inside their window. Setup is worse than in
top-route-8: the worst path runs from the beam sum's return registers to its
sum registers, whose branches ended 0.5 ns apart after extraction, through 23
gates of the four-input sum.

The spine alignment failed: every miss is a return connection through one hold
cell, routed up to 278 um for 18.5 um. Registers stacked at their pins' x left
no room beside them, and legalization put the hold cells inserted later far
away. Without the alignment, top-route-8 had 52 misses, all short.

Sign-off, without ``--record`` (``signoff run signoff/bfc_top.toml -j 8``, 38
minutes, most of it in DRC), on the signed-off tile:

.. code-block:: text

   FAIL  electrical   17 of 21 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout22464/X 318 fF (at most 300)
         fail pending/slew/*, pending/fanout/*: nothing fails under the pending row: remove the row
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.88019 ns, u_beam_sum.return_data[2][98]$_DFF_P_/Q to
              u_beam_sum.sum[14]$_DFF_P_/D; 17 of 13295 endpoints miss, by 4.777 ns in all
   PASS  drc          3 of 3 items passed, 2163 s
   FAIL  levels       fail bfc_tile: build/signoff/tile_release/report.json says PASS, but changed since:
                      rtl/bfc_ingest.sv, rtl/bfc_top.sv
   FAIL  record       fail cell_area_um2, excepted_endpoints, power_mw, setup_slack_ns, wire_length_um
                      (recorded: top-route-8)
   SIGNOFF FAIL bfc_top (not signed off): 27 passed; failed: electrical, levels, record; open: slack

DRC, LVS, antenna, gate simulation, equivalence, crossings, grid, IR drop and
power (133.6 mW) pass, as do the bench, coverage and mutants. The two pending
rows that nothing failed under (slew and fanout) were removed afterwards. The
levels check read the tile's release report of d55d9f5, whose bench used the
top RTL with the sample-word copies; the tile was judged again on the current
RTL (runs/tile-release-1.rst). The record check compares with top-route-8,
which stays the recorded run, since top-route-13 is worse on setup.
