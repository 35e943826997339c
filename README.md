# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/release-11.png)

*Routed top of run release-11: the SRAM column on the west with the vertical
band along its edge (Metal4) and the gap beside the tiles, the four tiles and
the spine between the tile rows (Metal5). Drawn by `flow/image.py` with
`-rd kind=routed` from 7_final.def.*

**The design is not signed off.** Run release-11, one `make signoff
THREADS=8` from a clean checkout of commit 208182d on an empty build
(`runs/release-11.rst`), gives SIGNOFF PASS at both levels with the release
bars: the tile with 29 checks (setup +0.107 ns, hold +0.088 ns, 16.47 mW)
and the top with 31 (setup +0.082 ns, hold +0.031 ns, 133.19 mW with its
four tiles). Of the project's own checks in that run, flat timing in both
modes at both corners, the compute-clock insertion check, the floorplan
check, the four-state reset simulation, the scan flush, the SRAM reset
query, the weight SRAM reset query and the tile-abstract check pass; the
spine net length fails (34 of 1,328 connections over 1.3 times their
Manhattan length, listed in `signoff/pending`), so `make signoff` ends with
exit 1 and the net-length target is not met.

Release 1.0 (run release-1) is the hand-off that `doc/integration.rst`
describes; later releases' views are built by the same `make views` and
differ in the figures of their run records. The integration notes have not
been brought to the later figures.

## Targets and results

Every figure is from run release-11 (commit 208182d).

| target | specification | measured | run |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | signoff bench, both levels |
| beam latency, read to second beat | 12 cycles max | 12 | signoff bench, both levels |
| tile cells (synthesis, no buffers, ties or delay cells) | 16,500 estimated | 22,891 (3,809 flops) | tile's `1_synth.v` |
| top cells of its own (same count, no SRAMs or tiles) | 15,000 estimated | 27,222 (5,761 flops) | top's `1_synth.v` |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | signoff slack, tile |
| tile hold WNS, fast corner | 0 | +0.088 ns | signoff slack, tile |
| top setup WNS, slow corner, OCV, extracted | 0 | +0.082 ns | signoff slack, top |
| top hold WNS, both corners | 0 | +0.031 ns (fast), +0.135 ns (slow) | signoff slack, top |
| clock slew, typical corner | 150 ps max | top 104.28 ps, tile 77.0 ps | signoff clocks |
| flat timing, both levels' netlists and parasitics | 0 | func and shift pass at both corners (func slow setup +0.082 ns, worst hold +0.031 ns) | own check |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um (1.2999:1) | floorplan check |
| tile utilization at floorplan | 58% | 58.0% | floorplan check |
| plain channel between tiles | 40 um max | 39.84 um | floorplan check |
| field channels, vertical tracks used | 60% max (review R3) | **61%, over** (126 of 206 tracks in the gap beside the weight SRAM, and beside `u_corner_turn.u_sram_n1`) | top's global route, `5_field_channels.txt` |
| compute-clock insertion | 5.1 ns max | 4.276 to 4.857 ns; port registers 4.588 to 4.731 ns, within the 4.4 to 5.1 ns window | own check |
| compute-clock skew | 0.7 ns max | 0.580 ns (top flops 0.564 ns, SRAMs 0.297 ns, each tile 0.246 ns) | own check |
| static IR drop, tile | 1.5% | 0.261% (3.13 mV, VDD) | signoff ir, tile |
| static IR drop, top | 1.5% | 0.443% (5.32 mV, VSS) | signoff ir, top |
| tile DRC, LVS, antenna | clean | clean, LVS passes, no antenna violation | signoff drc, lvs, antenna |
| top DRC, LVS, antenna | clean | clean, LVS passes, no antenna violation | signoff drc, lvs, antenna |
| spine net length | 1.3 x Manhattan | **34 of 1,328 connections over** (worst 2.695, 43.0 um for 16.0 um) | own check, fails |
| one tile abstract for four instances | yes | passes | own check |
| power, workload, typical corner | | tile 16.47 mW; top 133.19 mW with its four tiles | signoff power |

## What is closed and what is open

Closed, in run release-11 where a run applies: the specification, interface,
design-review and integration documents; the reference model and its
self-test; the RTL of every unit at full size; the self-checking testbench with
the sustained workload's figures and the reset rules below; coverage (100% of
lines and branches at both levels) and the mutant bars (top 96.7% of all and
95% of control mutants, tile 100% and 90%); the flow from synthesis to GDS at
both levels with scan, the tile's tree, the top's designed tree with its
balance on the global routes and in the ECO, antenna repair, fill and the ECO
stages; the sign-off of both levels with the release bars (DRC, LVS, antenna,
gate simulation, equivalence, crossings, grid, IR drop, power, electrical
limits, clocks, setup and hold among its checks); flat timing in both modes at
both corners; the flat insertion cap, skew and port-register window; the
hand-off views (`make views`) and the integration notes of release 1.0; the
project's floorplan check, SRAM-pin reset query, weight SRAM reset query,
four-state reset simulation, scan flush of every chain and tile-abstract check.

Open, each with its figure in `signoff/pending` where it has one:

- Spine net length: 34 of 1,328 connections over 1.3 times their Manhattan
  length, worst 2.695 (`u_tile1/pbeam_data[85]`, 43.0 um routed for 16.0 um,
  through one hold cell): return connections through one route-stage hold
  cell at the beam sum's early return registers, placed beside the line from
  tile pin to register where the rows are full, feed connections that the
  router took round (worst 1.789), and weight-data connections (worst 1.577).
  This is why the design is not signed off.
- Field channels: 126 of 206 tracks (61%) in the gap beside the weight SRAM
  and in the gap beside `u_corner_turn.u_sram_n1`, over the 60% of review R3.
- The integration notes describe release 1.0's views, not release-11's.
- Two tile mutants survive (98, 110: `term_valid` and `weight_valid_q` without
  reset) and two top mutants (15, 104). The bench asserts each reset
  between clock edges in mid-traffic and checks every output's reset value at
  once (case `reset_midtraffic`), and they still survive. The argument for
  each, that no port can show the difference, is below.

`runs/top-route-32.tcl`, a metal change that the flow no longer needs, stays
in the tree outside the build and CI; it runs on the 7_final of commit
6e7583f (run release-6).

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
four edges; top 15 writes intermediate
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
