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

The design is **not signed off**. The tile is: its clean rebuild (run
tile-route-5, commit 2f9d81d) gives SIGNOFF PASS with 27 checks, and no tile
input has changed since. The top (run top-route-8, commit ff17362, on that tile)
passes 27 checks of its whole sign-off, DRC, LVS, antenna, gate simulation,
equivalence, IR drop, power and levels among them, and leaves setup open by
0.367 ns on three endpoints and a few electrical pins. Among the project's own
checks, the flat clock skew and the spine net length still miss. The RTL is
frozen as of commit d45628a. The outline is 2,764.80 x 2,126.88 um (1.300:1).

The top was built stage by stage with `make` (synthesis to placement, clock
tree to 6_final, and the ECO and 7_final in a build of their own), not by one
`make signoff` run. Every stage's inputs are those of commit ff17362. The
records are in `runs/`, the sign-off figures in `runs/signoff.csv`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | tile-route-5 and top-route-8 bench |
| beam latency, read to second beat | 12 cycles max | 12 | tile-route-5 and top-route-8 bench |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | tile-route-5, 2f9d81d |
| top cells of its own | 15,000 estimated | 27,419 | top-route-8, ff17362 |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | tile-route-5, 2f9d81d |
| tile hold WNS, fast corner | 0 | +0.088 ns | tile-route-5, 2f9d81d |
| top setup WNS, slow corner, OCV, extracted | 0 | -0.367 ns (3 endpoints, tns -0.699 ns) | top-route-8, ff17362 |
| top hold WNS, both corners | 0 | +0.000 ns (fast), +0.035 ns (slow) | top-route-8, ff17362 |
| flat timing, both levels' netlists and parasitics | 0 | func slow -0.367 ns (the top paths above); func fast, shift slow and shift fast pass (hold +0.000 ns at fast) | top-route-8 with tile-route-5 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | top-route-8 |
| tile utilization at floorplan | 58% | 58.0% | tile-route-5 |
| plain channel between tiles | 40 um max | 39.84 um | top-route-8 |
| field channels, vertical tracks used | 60% max | 58% at most (gap 120 of 206 tracks) | top-route-7 global route, the route of top-route-8 |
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

Closed: the specification, interface and design-review documents; the
reference model and its self-test; the RTL of every unit at full size, frozen;
the self-checking testbench with the sustained workload's figures; coverage
(100% of lines and branches at both levels) and the mutant bars (top 93% and
95%, tile 100% and 90%); the tile's sign-off (SIGNOFF PASS, tile-route-5); the
flow from synthesis to GDS at both levels with scan, the tile's tree, the top's
designed tree, antenna repair, fill and the ECO stage with its clock balance;
the hand-off views of both levels from `make views`; at the top, DRC, LVS,
antenna, gate simulation, equivalence, crossings, grid and IR drop; the field's
routing budget (review R3); the project's floorplan check, SRAM-pin reset query,
four-state reset simulation, scan flush of every chain and tile-abstract check.

Open, each with its figure in `signoff/pending`:

- Top setup, -0.367 ns on three endpoints from the corner turn's set word to
  the squared-power registers of one ingest pair. The path has an
  `sg13g2_o21ai_1`, which has no larger size, driving about 1 mm of field wire,
  and the ECO's repair can size but not buffer on extracted parasitics. The ECO
  without the clock balance left -0.139 ns on two endpoints (top-route-7).
- Top electrical: one net over its slew limit (2.671 ns against 2.507 ns), three
  pins over 300 fF, and the beat gate's clock root and its twin at 16 loads each.
  The clock stage splits a buffer with too many loads only once, and this root
  had 32. The ECO now splits such buffers until none drives more than eight;
  run top-route-9 shows the fanout misses gone in the flow's own report, but it
  had no sign-off run, and its setup (-0.380 ns) and its slew and capacitance
  pins are as before.
- Compute-clock skew, 0.817 ns against 0.7 ns, measured flat from the weight
  SRAM's clock pin (4.221 ns) to the ingest's read registers (5.038 ns). The
  insertion cap and the port-register window are met. The ECO's balance on the extracted tree leaves the ingest's read-gate branches
  latest, since they carry no delay stage to remove, and 21 branches of free
  flops have no buffer of their own to move.
- Spine net length: 52 of 1,328 connections exceed 1.3 times their Manhattan
  length, all short (16 to 45 um), mostly return nets through one buffer and
  feed nets with a jog at the tile pin.
- Flat timing: func at slow misses setup by 0.367 ns on the top paths above, since no tile path misses; func at fast and shift at both corners pass.
- `make signoff` has not run end to end in one go (see above).
- Two tile mutants survive (98, 110: `term_valid` and `weight_valid_q` without
  reset); both differ only before the first clock edge of a reset, which the
  top's synchronizer always provides. Three top mutants survive (14, 15, 104):
  order-free, equivalent by analysis, and an illegal sub-cycle reset.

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
`signoff run --early` on the placed tile and the synthesized top.

`make` builds both levels to GDS, runs the top's ECO stage and writes the
hand-off views; `make signoff` rebuilds every level from a clean checkout and
runs the whole sign-off with the project's own checks.
