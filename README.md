# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/top-route-13.png)

*Routed top after its ECO, run top-route-13 (commit 0f4ed18): the SRAM column on
the west with the vertical band along its edge (Metal4) and the gap beside the
tiles, the four tiles and the spine between the tile rows (Metal5). Drawn by
`flow/image.py` with `-rd kind=routed` from 7_final.def.*

The design is **not signed off**, and release 1.0 has not been made. The tile
is signed off: its clean rebuild (run tile-route-5, commit 2f9d81d) gives
SIGNOFF PASS with 27 checks, the current flow rebuilds it bit for bit (a clean
build of commit d55d9f5 gave the same route database, GDS, LEF and Liberty),
and the release bars pass on it too (run tile-release-1, SIGNOFF PASS with 29
checks). The recorded top, and the best on setup, is still run top-route-8
(commit ff17362, on that tile): it passes 27 checks of its whole sign-off, DRC,
LVS, antenna, gate simulation, equivalence, IR drop, power and levels among
them, and leaves setup open by 0.367 ns on three endpoints and a few electrical
pins. Its figures are in `runs/signoff.csv`. The outline is 2,764.80 x
2,126.88 um (1.300:1).

The RTL is the frozen RTL of commit d45628a. A change for a reason from
top-route-8's report, an own copy of the sample word at each ingest SRAM, was
made and withdrawn again: its 128 input wires took the field's vertical
channels over their budget, and every route of the top with it stalled
(runs top-route-10 to top-route-12; top-route-13 routes the same flow with the
frozen RTL). The flow changed for the top's clock tree, its repair and its
spine connections (specification, Clock tree, Repair and Targets). Its routed
top, run top-route-13 (commit 0f4ed18, on the same tile), was judged by the
whole sign-off without recording: the flat clock skew now passes (0.660 ns),
but setup is worse than in top-route-8 (-0.880 ns) and the spine net length
much worse, so neither run is signed off. Each row below names its run.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | tile-route-5 and top-route-8 bench |
| beam latency, read to second beat | 12 cycles max | 12 | tile-route-5 and top-route-8 bench |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | tile-route-5, 2f9d81d |
| top cells of its own | 15,000 estimated | 27,419 (27,423 in the current flow's synthesis) | top-route-8, ff17362; top-route-13 |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | tile-route-5, 2f9d81d |
| tile hold WNS, fast corner | 0 | +0.088 ns | tile-route-5, 2f9d81d |
| top setup WNS, slow corner, OCV, extracted | 0 | -0.367 ns (3 endpoints, tns -0.699 ns); -0.880 ns (17 endpoints, tns -4.777 ns) | top-route-8, ff17362; top-route-13, 0f4ed18 |
| top hold WNS, both corners | 0 | +0.000 ns (fast), +0.035 ns (slow); +0.022 ns (fast), +0.119 ns (slow) | top-route-8; top-route-13 |
| flat timing, both levels' netlists and parasitics | 0 | func slow -0.367 ns; -0.880 ns (the top paths above); func fast, shift slow and shift fast pass in both runs | top-route-8 and top-route-13 with tile-route-5 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | top-route-8 |
| tile utilization at floorplan | 58% | 58.0% | tile-route-5 |
| plain channel between tiles | 40 um max | 39.84 um | top-route-8 |
| field channels, vertical tracks used | 60% max | 58% at most (gap 120 of 206 tracks); 61% in the current flow (gap beside the weight SRAM, 125 of 206) | top-route-8; top-route-13 |
| compute-clock insertion | 5.1 ns max | 4.387 to 5.047 ns; port registers 4.556 to 5.047 ns, inside the 4.4 to 5.1 ns window | flat script, top-route-13 |
| compute-clock skew | 0.7 ns max | 0.660 ns (top flops 0.523 ns, SRAMs 0.335 ns, each tile 0.246 ns); 0.817 ns in top-route-8 | flat script, top-route-13 |
| static IR drop, tile | 1.5% | 0.261% | tile-route-5 |
| static IR drop, top | 1.5% | 0.415% | top-route-8 |
| tile DRC, LVS | clean | clean, LVS passes | tile-route-5 |
| top DRC, LVS, antenna | clean | clean, LVS passes | top-route-8 |
| spine net length | 1.3 x Manhattan | 52 of 1,328 connections over (worst 2.31, 57.9 um for 25.1 um); 301 over in the current flow (worst 15.0) | top-route-8; top-route-13 |
| one tile abstract for four instances | yes | passes on the final top | top-route-8, top-route-13 |
| power, workload | | tile 16.5 mW; top 130.9 mW with its four tiles | tile-route-5; top-route-8 |

## What is closed and what is open

Closed: the specification, interface, design-review and integration documents;
the reference model and its self-test; the RTL of every unit at full size; the
self-checking testbench with the sustained workload's figures and the reset
rules below; coverage (100% of lines and branches at both levels) and the mutant
bars (top 93% and 95%, tile 100% and 90%); the tile's sign-off (SIGNOFF PASS,
tile-route-5, rebuilt bit for bit by the current flow, and with the release bars
in tile-release-1); the flow from synthesis to GDS at both levels with scan, the
tile's tree, the top's designed tree with its balance on the global routes and
in the ECO, antenna repair, fill and the ECO stage; the flat compute-clock
insertion, skew and port-register window (top-route-13); at the top, DRC, LVS,
antenna, gate simulation, equivalence, crossings, grid and IR drop
(top-route-8); the project's floorplan check, SRAM-pin reset query, four-state
reset simulation, scan flush of every chain and tile-abstract check.

Open, each with its figure in `signoff/pending`:

- Release 1.0 has not been made and the top is not signed off. `signoff run
  --release` has run on the tile, which passes (runs/tile-release-1.rst), but
  not on the top, whose sign-off still fails. The hand-off views in the build
  are those of top-route-8.
- Top setup: -0.880 ns on 17 endpoints in top-route-13, from the beam sum's
  return registers to its sum registers, whose clock branches ended 0.5 ns
  apart after extraction; the best is still -0.367 ns in top-route-8, from the
  corner turn's set word to the ingest's squared-power registers. Three
  attempts have not closed it: the ECO's sizing (top-route-7 and -8), the
  ingest's own sample-word copies (withdrawn, top-route-10 to -12), and the
  current flow's clock balance with the ECO's driver buffers (top-route-13).
  The current tree stage also made setup at global route worse (-2.8 ns before
  the repair there against -0.36 ns in top-route-8), which is not yet
  understood.
- Top electrical: one pin over its capacitance limit, 318 fF against 300 fF
  (top-route-13); slew and clock fanout now pass.
- Spine net length: 301 of 1,328 connections over 1.3 times their Manhattan
  length in top-route-13, every one a return connection through a hold cell
  that legalization placed far from its register; the alignment of the spine
  registers with their pins, meant to fix the 52 short misses of top-route-8,
  made it worse and has to come out or leave room.
- Field channels: the gap beside the weight SRAM at 61% (125 of 206 tracks),
  over the 60% of review R3 (top-route-13); top-route-8 had 58% at most, and
  the sample-word copies took it to 67% (top-route-10).
- Flat timing: func at slow misses setup by 0.880 ns on the beam-sum paths
  above (top-route-13 with tile-route-5); func at fast and shift at both
  corners pass.
- `make signoff` has not run end to end. Its one attempt, on commit d55d9f5
  with the sample-word copies, stalled in the route stage and was stopped.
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
