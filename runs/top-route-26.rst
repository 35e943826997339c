==========================================================================
top-route-26: the feed gate runs 0.1 ns late
==========================================================================

Commit 8330dd6 (the flow of release-3) with one line changed by hand in
``flow/top_settings.tcl`` and not committed at the time of the run:
``u_feed.u_feed_gate.* -0.1`` added to ``branch_leads``, so that the spine's
feed registers launch 0.1 ns after the other top flops. ``make top-eco_final
views THREADS=8`` on the tile of release-3, the top from synthesis, beside
release-3 on the same machine (route 63 minutes, ECO 70 minutes).

The record of the run that was to be called top-route-26 in the record of
top-route-25 (the ECO's driver-buffer candidates by driver slack, on
release-1's 6_final) was cut off with its machine; that rule ran in
release-3 instead.

Why
===

In release-2, 153 of 1,328 spine connections were over 1.3 times their
Manhattan length, feed connections through one hold cell of the ECO that
legalization had put off the line between register and tile pin. The feed
registers launch into the tile pins over short wires while the tiles' pin
registers capture at the same time, so their hold rests on the clock
estimate alone, and the ECO's wider margin (0.15 ns where its balance moved
the clock) gave almost every one a cell. A later launch gives their hold the
difference by design.

Result
======

The lead works on the tree: on the global routes after the route stage's
balance the feed flops sit at 4.838 to 5.005 ns (mean 4.904) against 4.717 to
4.884 ns (mean 4.783) in release-3, and the word gate's flops at 4.676 ns
against 4.802 ns for the other free flops (scratch probe on 5_0_clock with
the global-route parasitics, not a project script).

.. code-block:: text

   eco      Clock balance: 4971 of 5680 clock sinks moved
            Driver buffers: 50 on long nets that miss setup and on nets that miss slew or capacitance
            Hold cells: 2393 at load pins to a margin of 0.05 ns (0.15 ns on 4971 instances), 24 endpoints left
   7_final  setup slow wns -0.673 ns  tns -2.056 ns
            hold  slow wns +0.029 ns, fast wns -0.052 ns (tns -0.104)

   scripts/net_length.tcl on 7_final.odb
   feed     440 connections  worst 1.860 (123.8 um routed, 66.5 um Manhattan), no buffer
   return   592 connections  worst 2.680 (51.8 um routed, 19.3 um Manhattan), one hold cell
   FAIL  spine net length: 46 of 1328 connections over 1.3, 46 misses in all

   scripts/clock_insertion.tcl on 7_final (TOP_NETLIST, TOP_SPEF, TILE_* set to the build)
   top flops  5663 sinks  min 4.421  max 5.238  skew 0.817 ns
   all       20912 sinks  min 4.347  max 5.238  skew 0.891 ns
   late   5.238 ns  u_flagger.g_group[3].flags_q[1]$_DFF_PN0_/CLK
   FAIL  insertion 5.238 ns is over 5.1 ns
   FAIL  skew 0.891 ns is over 0.7 ns

The net-length misses fell from 214 in release-3 (153 in release-2) to 46,
and no feed-data connection keeps a hold cell. The script lists its worst
20; a scratch copy that lists every miss gives 21 return connections through
a hold cell at the beam sum's return registers, 20 feed-data connections with
no buffer that the router took round (up to 1.86 times), one ``feed_valid``
(a free flop, not behind the feed gate) and four weight connections, three of
them through a hold cell.

The other figures are worse, on paths that the lag does not touch:

- Setup, -0.673 ns: ``u_ingest.g_sram[4].data_q[13]`` to the data pins of
  ``u_ingest.u_sram4``, the same path as release-3's worst (-0.499 ns), with
  the same four hold delay cells of the route stage (2.6 ns) on it and two
  stages that the ECO's balance added in front of the read gate (0.42 ns).
- Hold at fast, -0.052 ns: four paths inside ``u_flagger.g_engine[2]``
  (``product`` to ``divisor``).
- Insertion and skew: a flagger group gate's branch at 5.238 ns, over the cap.

The tree, the route stage's hold repair and the ECO's balance all differ from
release-3's here, since the lag moves the tree's delay line, so this run
alone does not tell which of these follow from the lag. What was not run:
the sign-off, flat timing and the other own checks.
