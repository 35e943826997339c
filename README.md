# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/top-route-8.png)

*Routed top after its ECO, run top-route-8: the SRAM column on the west with the
vertical band along the edge (Metal4) and the gap beside the tiles, the four
tiles and the spine between the tile rows (Metal5).*

The design is **not signed off**, and release 1.0 has not been made. The tile
is signed off: its clean rebuild (run tile-route-5, commit 2f9d81d) gives
SIGNOFF PASS with 27 checks, the current flow rebuilds it bit for bit (a clean
build of commit d55d9f5 gave the same route database, GDS, LEF and Liberty),
and the release bars pass on it too (run tile-release-1, SIGNOFF PASS with 29
checks). The best routed top is
still run top-route-8 (commit ff17362, on that tile): it passes 27 checks of its
whole sign-off, DRC, LVS, antenna, gate simulation, equivalence, IR drop, power
and levels among them, and leaves setup open by 0.367 ns on three endpoints and
a few electrical pins. The figures below are those of top-route-8 unless a row
names another run. The outline is 2,764.80 x 2,126.88 um (1.300:1).

The RTL is the frozen RTL of commit d45628a. A change for a reason from
top-route-8's report, an own copy of the sample word at each ingest SRAM, was
made and withdrawn again: its 128 input wires took the field's vertical
channels over their budget, and every route of the top with it stalled
(runs top-route-10 to top-route-12; top-route-13 routes the same flow with the
frozen RTL). The flow changed for the top's clock tree, its repair and its
spine connections (specification, Clock tree, Repair and Targets). No routed
top of the current flow has been signed off yet.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | tile-route-5 and top-route-8 bench |
| beam latency, read to second beat | 12 cycles max | 12 | tile-route-5 and top-route-8 bench |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | tile-route-5, 2f9d81d |
| top cells of its own | 15,000 estimated | 27,419 (27,423 in the current flow's synthesis) | top-route-8, ff17362; top-route-13 |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | tile-route-5, 2f9d81d |
| tile hold WNS, fast corner | 0 | +0.088 ns | tile-route-5, 2f9d81d |
| top setup WNS, slow corner, OCV, extracted | 0 | -0.367 ns (3 endpoints, tns -0.699 ns) | top-route-8, ff17362 |
| top hold WNS, both corners | 0 | +0.000 ns (fast), +0.035 ns (slow) | top-route-8, ff17362 |
| flat timing, both levels' netlists and parasitics | 0 | func slow -0.367 ns (the top paths above); func fast, shift slow and shift fast pass (hold +0.000 ns at fast) | top-route-8 with tile-route-5 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | top-route-8 |
| tile utilization at floorplan | 58% | 58.0% | tile-route-5 |
| plain channel between tiles | 40 um max | 39.84 um | top-route-8 |
| field channels, vertical tracks used | 60% max | 58% at most (gap 120 of 206 tracks); 61% in the current flow (gap beside the weight SRAM, 125 of 206) | top-route-8; top-route-13 |
| compute-clock insertion | 5.1 ns max | 4.221 to 5.038 ns; port registers 4.440 to 4.750 ns, inside the 4.4 to 5.1 ns window | flat script, top-route-8 |
| compute-clock skew | 0.7 ns max | 0.817 ns (top flops 0.793 ns, SRAMs 0.465 ns, each tile 0.246 ns) | flat script, top-route-8 |
| static IR drop, tile | 1.5% | 0.261% | tile-route-5 |
| static IR drop, top | 1.5% | 0.415% | top-route-8 |
| tile DRC, LVS | clean | clean, LVS passes | tile-route-5 |
| top DRC, LVS, antenna | clean | clean, LVS passes | top-route-8 |
| spine net length | 1.3 x Manhattan | 52 of 1,328 connections over (worst 2.31, 57.9 um for 25.1 um) | top-route-8 |
| one tile abstract for four instances | yes | passes on the final top | top-route-8 |
| power, workload | | tile 16.5 mW; top 130.9 mW with its four tiles | tile-route-5; top-route-8 |

## What is closed and what is open

Closed: the specification, interface, design-review and integration documents;
the reference model and its self-test; the RTL of every unit at full size; the
self-checking testbench with the sustained workload's figures and the reset
rules below; coverage (100% of lines and branches at both levels) and the mutant
bars (top 93% and 95%, tile 100% and 90%); the tile's sign-off (SIGNOFF PASS,
tile-route-5, rebuilt bit for bit by the current flow); the flow from synthesis
to GDS at both levels with scan, the tile's tree, the top's designed tree,
antenna repair, fill and the ECO stage; the hand-off views of both levels from
`make views` (of top-route-8); at the top of top-route-8, DRC, LVS, antenna,
gate simulation, equivalence, crossings, grid and IR drop; the project's
floorplan check, SRAM-pin reset query, four-state reset simulation, scan flush
of every chain and tile-abstract check.

Open, each with its figure in `signoff/pending`:

- No routed top of the current flow has been signed off, and release 1.0 has
  not been made. With the ingest's sample-word copies, the repair at global
  route left routing overflow over the north SRAMs, and every incremental
  global route after it ran on one thread for over 40 minutes (runs
  top-route-10 to top-route-12); a clean `make signoff` of commit d55d9f5
  stalled at the same point and was stopped. The same flow with the frozen RTL
  (top-route-13) leaves no overflow there. `signoff run --release` has run on
  the tile, which passes (runs/tile-release-1.rst), but not on the top.
- Top setup, -0.367 ns on three endpoints (top-route-8), from the corner turn's
  set word to the squared-power registers of one ingest pair. Two attempts did
  not close it: the ECO's sizing (top-route-7 and -8), and the sample-word
  copies (-0.427 ns after the repair at global route, top-route-11, and
  withdrawn). The third is in the current flow: the ECO buffers the weak driver
  of any long net that still misses (specification, Repair).
- Top electrical (top-route-8): one net over its slew limit (2.671 ns against
  2.507 ns) and three pins over 300 fF. The clock fanout misses of top-route-8
  are gone in the tree stage of the current flow, which splits every root to
  eight loads.
- Compute-clock skew, 0.817 ns against 0.7 ns (top-route-8). The current tree
  stage gives every branch a buffer and a removable stage, moves clock gates
  beside their subtrees, and balances the tree again on the global routes and in
  the ECO; no routed top of it has been measured.
- Spine net length: 52 of 1,328 connections over 1.3 times their Manhattan
  length (top-route-8). The spine registers are now placed in line with their
  tile pins; not yet measured on a routed top.
- Field channels: the current flow with the frozen RTL has the gap beside the
  weight SRAM at 61% (125 of 206 tracks), over the 60% of review R3
  (top-route-13); top-route-8 had 58% at most, and the sample-word copies took
  it to 67% (top-route-10).
- Flat timing: func at slow misses setup by 0.367 ns on the top paths above
  (top-route-8 with tile-route-5); func at fast and shift at both corners pass.
- `make signoff` has not run end to end.
- Two tile mutants survive (98, 110: `term_valid` and `weight_valid_q` without
  reset) and three top mutants (14, 15, 104). The bench now asserts each reset
  between clock edges in mid-traffic and checks every output's reset value at
  once (case `reset_midtraffic`), and they still survive. The argument for
  each, that no port can show the difference, is below.

Bench coverage of the reset rules (interface, Resets; specification, Reset
values), by bench case:

| reset rule | bench case |
|---|---|
| `rst_n` alone, mid-traffic | reset_compute, reset_compute_held_beat, reset_weights, reset_midtraffic |
| `rst_n` falling between edges: beam outputs 0 at once and before the next edge, visibility outputs unchanged | reset_midtraffic |
| an access in the first cycle after `rst_n` | reset_compute, reset_weights, reset_midtraffic |
| `fabric_rst_n` alone, mid-traffic | reset_fabric, reset_midtraffic |
| `fabric_rst_n` falling between edges on a held beat: visibility outputs 0 at once and before the next edge, beam outputs unchanged | reset_midtraffic |
| an access in the first cycle after `fabric_rst_n` | reset_fabric, reset_midtraffic |
| outputs 0 throughout reset and until the first beat | every case |

The surviving mutants: tile 98 differs only between a reset's fall and the
next edge on a net that reaches no port, since `u_rst_sync` holds the tile in
reset across that edge; tile 110 writes once more the word already in flight
into the pending weight set, which the fetch at set 448 of the first frame
after reset rewrites before any use; top 104 only runs the lookup gate every
cycle, or revives a drain token that any legal fabric reset kills again within
four edges; top 14 changes only the order of a weight write against its
channel's fetch, which the interface leaves free; top 15 writes intermediate
flag vectors of one group that the final store of the same frame overwrites
before they are read.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its runner |
| `model/` | bit-exact reference model and its self-test |
| `tests/` | case generator (`gen_cases.py`) and the cases it writes |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow
scripts' IHP platform in `$FLOW_HOME`. Sign-off is the `signoff` command, which
the project needs and does not contain.

## Test

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
on the top and `--only lock,design,bench` on the tile, the simulation at
`MAC_UNITS` = 10, the tile through placement with the placement gate
(`scripts/check_placed.tcl`) and the floorplan check, the top's synthesis with
the four-state reset simulation, and
`signoff run --early` on the placed tile and the synthesized top. The top's
floorplan needs the routed tile's abstract, which takes longer than CI's 20
minutes to build, so the floorplan check of the top runs only in
`make check-floorplan` and `make signoff`.

`make` builds both levels to GDS, runs the top's ECO stage and writes the
hand-off views; `make signoff` rebuilds every level from a clean checkout,
judges both levels with `signoff run --release` (the tile while the top is
built) and runs the project's own checks. A release run compares its figures
with `runs/signoff.csv` and refuses `--record`, so after a change that moves
them the figures are recorded first with `signoff run signoff/NAME.toml --record`.
