====================================================
tile-route-1 and tile-route-2: tile to GDS, sign-off
====================================================

Both runs take the tile from the stitched placement through its own clock tree,
routing on Metal1 to Metal4 and fill to a GDS. tile-route-1 was a trial with the stage scripts of the flow's second part;
tile-route-2 is the final run of this session, whose database the sign-off
judged. Both use the RTL of commit 8bf22dd. The scripts were committed in 0ba6c10,
which also adds the two untested changes named at the end.

tile-route-1 closed routing cleanly (9,237 markers in the first detailed-route
iteration down to 0, 6 antenna nets left) but lost the placement slack:

.. code-block:: text

   setup slow wns   -0.839 ns  tns   -63.418 ns
   hold  slow wns    0.171 ns
   feed_first_q (1.87 ns) -> 4 buffers (2.86 ns) -> weight select -> Booth row
   -> 24 nand2 stages of the half-sum carry (5.0 to 7.8 ns) -> u_beam.half_re[1][22]/D

The placement estimate had missed about 0.8 ns on the longest paths, mostly in
the select fanout of ``feed_first_q`` and the wires of the half-sum carry. The
flow now repairs timing once more at global route, on global-route parasitics.

tile-route-2 (the same RTL, flow with the repair at global route) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1
     - tile-route-2
   * - global-route estimate, setup WNS (ns)
     - -1.03
     - -0.84, then -0.19 after repair
   * - extracted setup WNS / TNS, slow (ns)
     - -0.839 / -63.4
     - -0.433 / -3.51
   * - extracted setup WNS, fast (ns)
     - not recorded
     - +0.878
   * - hold WNS slow / fast (ns)
     - +0.171 / +0.020
     - +0.169 / +0.036
   * - clock insertion at slow, min / max (ns)
     - 1.233 / 1.469 (tree stage)
     - 1.05 / 1.26 without a port driver
   * - utilization without fill
     - not recorded
     - 73%

The sign-off of tile-route-2 (``signoff run signoff/bfc_tile.toml``, 23 checks
passed) failed on setup (-0.433 ns at slow, 41 of 7,249 endpoints), four antenna
nets on Metal3 (worst ratio 456 against 200), one clock buffer driving 16 loads
against the kit's fanout limit of 8, an unread ``test_mode`` input (now allowed,
since the tile's reset arrives synchronized by the top), and the missing record.
DRC found no marker, LVS, equivalence, gate simulation, power (16.1 mW), IR drop
(0.287%) and clocks (skew 0.215 ns) passed.

A sizing-only repair against the extracted parasitics was tried after detailed
routing and failed twice (RSZ-0074 ``found route to 1 pins, expected 4``, then a
crash in ``repair_timing``), so it was taken out of the flow.

What follows: the worst paths all start at the first-sample weight select and
end in the beam half-sums. The fix belongs in the tile RTL (a select copy per
beam so the fanout tree disappears, and the half-sum add moved into the sum
cycle, which the beam latency allows only if the product register keeps the
terms). An antenna repair loop after detailed routing and a shorter clock buffer
distance are in the flow scripts but have not run end to end yet.
