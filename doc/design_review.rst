=============
Design review
=============

The architecture plan was reviewed against the statement of work before design
work began, by reading only, and again later from a second set of cases. Each
finding was worked through with numbers, the plan was changed as stated, and
each needs the test or run in the last column. Findings 1 to 4 of the second
review are listed as S1 to S4, and S5 was found later from the crossing
constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Metal1 and Metal5 are both horizontal in SG13G2, so sparse Metal5 straps
       reach only the rails under them. An 800 um tile has 212 rails; straps at
       75.6 um reach about 11 per net and leave the rest floating.
     - serious
     - A Metal5 strap over every Metal1 rail, joined by via stacks at a fixed
       interval.
     - ``check_power_grid`` on both nets at the tile floorplan in CI; sign-off
       grid and ir at the tile. Runs tile-route-5 and top-route-7 pass grid, and
       their static drop is 0.261% (tile) and 0.415% (top).
   * - R2
     - SRAM inputs need 1.03 ns (``A_DIN``) and 0.86 ns (``A_ADDR``) of hold at
       the slow corner. A scan flop at the same clock arrival misses by 0.69 ns
       (slow) and 0.28 ns (fast); clock lead alone would break the 0.7 ns skew.
     - serious
     - SRAM clock pins lead their flops by about 0.3 ns inside the skew, and each
       pin channel keeps room for one hold delay cell per data and address input.
     - Hold at both corners to every SRAM pin after the clock tree; the flat
       insertion and skew script with SRAM clock pins included. Run top-route-3
       meets hold at both corners (+0.019 ns at fast) with the SRAM clock pins at
       4.03 to 4.51 ns, but the flat skew is 0.944 ns, so it stays open. Since
       commit 4045317 each SRAM data and address pin with setup to spare gets its
       own delay cell at the clock-tree stage (807 in run top-route-7), and the
       ECO balances the SRAM clock pins on the extracted tree (run top-route-8).
       The lead stays for the ingest's write data, which has too little setup
       slack for a delay cell (specification, Clock tree). Run top-route-13
       meets hold at both corners (+0.022 ns at fast) with the SRAM clock pins
       at 4.387 to 4.721 ns and a flat skew of 0.660 ns. Release 1.0 (run
       release-1) meets hold at both corners (+0.057 ns at fast) with the SRAM
       clock pins at 4.267 to 4.702 ns, but its flat skew is 0.754 ns. With the
       ECO's balance chaining stages in front of an early SRAM pin, run
       top-route-22 meets hold at both corners (+0.050 ns at fast) with the
       SRAM clock pins at 4.392 to 4.698 ns and a flat skew of 0.682 ns, and
       so does run release-2, which repeats its database. Run release-3 meets
       hold at both corners (+0.055 ns at fast) with the SRAM clock pins at
       4.414 to 4.679 ns and a flat skew of 0.661 ns: it passes. Run
       top-route-29 (the two-part ECO, not a release run) meets hold at both
       corners (+0.046 ns at fast in signoff's slack check) with the SRAM clock
       pins at 4.36 to 4.66 ns and a flat skew of 0.667 ns, and so does
       release-6, which repeats its database.
   * - R3
     - With one central flagger and a set in one facing pair, about 527 wires
       cross the north corner-turn SRAM against 396 raw vertical tracks (133%).
     - serious
     - Each set split 64/64 between a north and a south corner-turn pair,
       kurtosis engines beside the ingest pairs so only flags cross, every field
       channel budgeted from a written wire count at 60% or less.
     - Global route of the top floorplan with overflow in the band and gap, and a
       count of nets crossing each SRAM's height. Run top-route-1 fails it: with no
       overflow, the gap is at 90 to 95% and the band at up to 83% beside the north
       corner-turn and weight SRAMs, with about 311 nets crossing the north
       corner-turn SRAM. With the band widened to 110 um and the gap to 45 um
       (specification, section Floorplan), run top-route-3 routes with no
       overflow and every channel at 60% or less (worst: band 255 of 428 tracks,
       gap 110 of 184). The first route of the frozen RTL (run top-route-4)
       has the gap at 64% and 66% beside the north corner-turn and weight SRAMs.
       The gap is now 50.4 um (206 tracks) at the same outline, the east margin
       giving up 5.28 um, and run top-route-7 has every channel at 58% or less
       (worst: band 233 of 428, gap 120 of 206 beside the weight SRAM). An own
       copy of the sample word at each ingest SRAM took the band beside
       ``u_ingest.u_sram3`` to 62% and the gap beside the weight SRAM to 67% (run
       top-route-10), and was withdrawn. With the frozen RTL and the current
       tree stage the worst is the gap beside the weight SRAM at 61% (125 of
       206, run top-route-13; 126 of 206 in release 1.0, run release-1; 127 of
       206, 62%, in run release-3), so R3 is open again by one to two points.
   * - R4
     - A 17-bit reciprocal can't divide exactly: an auto of 7+7j on 53 samples
       (V = 5194) must give 98.0, and a plain 1.16 table gives 25098.
     - serious
     - The table defines the result: R(n) normalized to [2^16, 2^17) with shift
       ceil(log2 n), rounding half away from zero; the specification lists the
       65 entries and the model uses them.
     - Model self-test sweep over every n and V; the full-scale case in the
       testbench's arithmetic run.
   * - R5
     - Four identical tiles can't pick their own weights from one broadcast,
       since no tile knows its number.
     - serious
     - A separate ``weight_valid`` per tile; ``weight_index`` is the beam.
     - Testbench configuration run: distinct weights per input, one input active
       at a time, all four beams checked.
   * - R6
     - A compute reset alone can break the visibility stream: clearing the output
       side drops TVALID without a handshake, and clearing the write pointer makes
       its Gray code jump.
     - serious
     - The output register is cleared only by ``fabric_rst_n``; the write pointer
       is cleared only through the synchronized fabric reset; a block left open
       is closed by a cut beat and the next block is marked lost.
     - Testbench runs with TREADY held low on a beat while ``rst_n`` pulses, with
       the AXI hold rule asserted; the same with ``fabric_rst_n`` alone.
   * - R7
     - In place, a lost set leaves an old word that is read as new data two frames
       later; a ``tlast`` at set 100 mixes frames for hundreds of reads.
     - serious
     - A framing error or an early set restarts ingest, the flagger and the corner
       turn as a reset does; the stored frame is discarded.
     - Testbench framing run with a per-frame signature, an early set at set 200
       and a ``tlast`` at set 100.
   * - R8
     - An asynchronous reset of SRAM interface flops can change an input inside
       the macro's hold window during a weight write.
     - serious
     - SRAM interface registers have no asynchronous reset; their enables are
       cleared synchronously from the synchronized reset. No signal that forms
       the weight SRAM's command changes between clock edges when a reset falls,
       so a reset gives the whole weight write or none. The rule is applied to
       the weight SRAM, the one SRAM whose contents must survive a reset.
     - A netlist query in the flow that no flop driving an SRAM pin has a reset
       pin on the reset net; testbench reset during weight writes. The SRAM
       reset query also checks the weight SRAM's command cone and fails when an
       asynchronously cleared register reaches its address, data, enable or
       write-enable register or the enable of its write-data clock gate.
   * - R9
     - At I = 3 the ingest read-modify-write fills every cycle, so an extra stage
       would put the write on the next read's edge.
     - minor
     - Fixed slots for every I: read at e0, register and flagger read at e1,
       write at e2.
     - Simulation at ``MAC_UNITS`` = 10 with sets back to back and the
       one-access-per-cycle assertion in each SRAM wrapper.
   * - R10
     - A skipped sub-block could keep a flag from two frames earlier and zero 32
       samples.
     - minor
     - Every flag bit is written each frame, 0 for a skipped sub-block.
     - Testbench flagging run with exactly that sequence: one zeroed sample and a
       count of 63.
   * - R11
     - Registering ``scan_en``, ``test_mode`` or ``rst_n`` at the tile pins breaks
       scan shift and the asynchronous reset.
     - minor
     - Those pins and the scan ports are exempt from pin registers.
     - Scan shift simulation through every tile chain on the tile netlist.
   * - R12
     - One shared shift clock would time the crossings as synchronous, with hold
       near -2 ns between the two trees.
     - minor
     - One shift clock per port under its functional name, asynchronous, with the
       crossings bounded as in ``func``.
     - Shift-mode hold at the fast corner on the placed top; the crossings check
       in both modes.
   * - R13
     - The FIFO words were missing from the crossing list.
     - minor
     - Listed: read under the synchronized pointer, bounded by a maximum delay
       with no hold check.
     - Crossings and timing checks in ``func``.
   * - S1
     - After a framing error the corner turn is silent for a frame and the link,
       which counts sets, mislabels every later beam.
     - serious
     - ``m_axis_beam_tuser`` is high on the first beat of channel 0, sample 0 of
       each frame.
     - Testbench framing run checks the mark after each restart.
   * - S2
     - Insertion has no lower bound: a tree at 3.0 to 3.7 ns passes insertion and
       skew, yet a neighbor built to 5.1 ns takes the new beam beat (hold).
     - serious
     - The top's clock tree aims the port registers at 4.4 to 5.1 ns at the slow
       corner, and the flat clock script checks both ends of that window as well
       as the specification's maximum.
     - Flat insertion script after routing. On run top-route-8 with tile-route-5
       it measured 4.221 to 5.038 ns with a skew of 0.817 ns against 0.7 ns. With
       the tree balanced again on the global routes and in the ECO (run
       top-route-13) it measures 4.387 to 5.047 ns, a skew of 0.660 ns, with the
       port registers at 4.556 to 5.047 ns inside the window: it passes. In
       release 1.0 (run release-1) the insertion is 4.267 to 5.022 ns and the
       port registers are at 4.553 to 4.797 ns, inside the window, but the skew
       is 0.754 ns, over its limit. Run top-route-22 measures 4.392 to 5.073 ns,
       a skew of 0.682 ns, with the port registers at 4.643 to 4.924 ns, and so
       does run release-2, which repeats its database. Run release-3 measures
       4.414 to 5.075 ns, a skew of 0.661 ns, with the port registers at 4.704
       to 4.895 ns: it passes. Run top-route-26 (the feed gate 0.1 ns late, not
       a release run) measures 4.347 to 5.238 ns, a skew of 0.891 ns, with a
       flagger group gate's flops over the cap: the ECO's balance leaves single
       branches late, and the margin under the cap is 0.025 ns in release-3.
       With the ECO's balance limited by setup slack (run top-route-28, not a
       release run) it measures 4.199 to 5.193 ns, a skew of 0.994 ns, with the
       port registers at 4.340 to 4.873 ns; after the balance's trim pass (run
       top-route-29) 4.198 to 4.865 ns, a skew of 0.667 ns, with the port
       registers at 4.336 to 4.760 ns, under the window by 0.064 ns at the
       corner turn's row registers, whose branch the limit kept early, and
       release-6 measures the same: it fails. With the trim pass allowed to
       delay a branch that holds a port register under 4.45 ns (run
       top-route-31, not a release run) it measures 4.196 to 4.866 ns, a skew
       of 0.670 ns, with the port registers at 4.423 to 4.760 ns: it passes
       there, and no release run has it yet.
   * - S3
     - A framing error during channel 3 leaves channel 4's weights waiting, so the
       new frame's channel 0 beams use them.
     - serious
     - The weight fetch follows the set counter in every frame, with or without
       reads, so channel 0's weights are fetched at set 448 of the first frame
       after the restart.
     - Testbench framing run with a restart during channel 3.
   * - S4
     - The moment at which a bank switch acts is undefined; a mid-fetch switch
       mixes banks across tiles.
     - minor
     - The bank is latched once per frame at the fetch of channel 0 (set 448); the
       old bank may be written after that set.
     - Testbench configuration run with a bank switch and a write to the old
       bank right after set 448.
   * - S5
     - The FIFO's write pointer into ``fabric_clk`` was bounded by the
       destination's 10 ns. A Gray pointer whose bits skew by more than one
       source period (7.27 ns) can show two increments in flight, and the read
       side can then see a pointer that never existed.
     - serious
     - Both Gray pointers are bounded by the shorter of their two periods,
       7.2727 ns, with the reason in the top's constraints.
     - Crossings and flat timing in ``func`` at both corners on the routed top.
