# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/release-10.png)

*Routed top of run release-10: the SRAM column on the west with the vertical
band along its edge (Metal4) and the gap beside the tiles, the four tiles and
the spine between the tile rows (Metal5). Drawn by `flow/image.py` with
`-rd kind=routed` from 7_final.def.*

Both levels pass the sign-off with the release bars, **but not from one
clean run**: the tile in release-8 (SIGNOFF PASS, 29 checks; setup
+0.107 ns, hold +0.088 ns, 16.47 mW), a clean `make signoff` of commit
a693761, and the top in release-10 (SIGNOFF PASS, 31 checks; setup
+0.082 ns, hold +0.031 ns, 133.19 mW with its four tiles), which is
release-8's build with the top's ECO stage and views rerun at commit 05ae6d7
(`runs/release-10.rst`). A clean `make signoff` of a commit with this ECO
has not been run. The RTL is that of commit 88e6ca7 (the restart's *lost*
mark taken at a channel's sample 63, and the weight SRAM's command signals
cleared synchronously). Of the project's own checks on release-10, flat
timing passes in both modes at both corners, the insertion check passes
(4.276 to 4.857 ns, skew 0.580 ns, port registers 4.588 to 4.731 ns), the
floorplan check, the four-state reset simulation, the scan flush, the SRAM
reset query, the weight SRAM reset query and the tile-abstract check pass,
and the spine net length fails (34 misses, listed in `signoff/pending`).

Release-7 and release-8 are two `make signoff` runs of commit a693761 on two
machines with the same figures to the last digit (`runs/release-7.rst`):
there the top failed slack (setup -0.749 ns at five endpoints), electrical
(two SRAM outputs at 179.4 fF and 66.97 fF against 64 fF) and record. The
ECO's setup repair had sized three ingest registers up and legalization
had moved them 220 to 339 um, away from the buffers put beside them.
Commit 3b6d627 puts a resized cell that legalization moved over 20 um back
in its old place with its old master and takes out a driver buffer left
over 100 um from its driver; in release-9 (that commit, ECO rerun) the cells
put back kept the orientation of the rows legalization had found and the
grid, routing and IR checks failed (`runs/release-9.rst`); commit 05ae6d7
restores the orientation too.

Release 1.0 (run release-1) is the hand-off that `doc/integration.rst`
describes; later releases' views are built by the same `make views` and
differ in the figures of their run records. The integration notes have not
been brought to the later figures.

## Targets and results

Figures are from run release-6 (commit 6e7583f, frozen RTL of d45628a) unless another run is named; the
paragraphs above give release-8's and release-10's, which have the RTL of 88e6ca7. The table's rows
have not been brought to release-10 except where release-10 is named.

| target | specification | measured | run |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | release-6 bench |
| beam latency, read to second beat | 12 cycles max | 12 | release-6 bench |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | release-3 (as tile-route-5; the tile is unchanged since) |
| top cells of its own | 15,000 estimated | 27,423 | release-3 (the top's RTL and synthesis are unchanged since) |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | release-6 |
| tile hold WNS, fast corner | 0 | +0.088 ns | release-6 |
| top setup WNS, slow corner, OCV, extracted | 0 | +0.082 ns (release-8: -0.749 ns; release-6: +0.037 ns) | release-10 |
| top hold WNS, both corners | 0 | +0.031 ns (fast), +0.135 ns (slow, flat script) | release-10 |
| top clock slew, typical corner | 150 ps max | within (signoff's clocks check passes; release-6: 154.25 ps at 4 pins) | release-10 |
| flat timing, both levels' netlists and parasitics | 0 | func and shift pass at both corners (func slow +0.082 ns, worst hold +0.031 ns) | release-10 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | release-6 |
| tile utilization at floorplan | 58% | 58.0% | release-6 |
| plain channel between tiles | 40 um max | 39.84 um | release-6 |
| field channels, vertical tracks used | 60% max (review R3) | 62% (gap beside the weight SRAM, 127 of 206 tracks) | release-3 (not counted again) |
| compute-clock insertion | 5.1 ns max | 4.276 to 4.857 ns; port registers 4.588 to 4.731 ns, within the 4.4 to 5.1 ns window | flat script, release-10 |
| compute-clock skew | 0.7 ns max | 0.580 ns (top flops 0.564 ns, SRAMs 0.297 ns, each tile 0.246 ns) | flat script, release-10 |
| static IR drop, tile | 1.5% | 0.261% (3.13 mV) | release-6 |
| static IR drop, top | 1.5% | 0.276% (3.31 mV) | release-6 |
| tile DRC, LVS | clean | clean, LVS passes | release-6 |
| top DRC, LVS, antenna | clean | clean, LVS passes, no antenna violation | release-10 |
| spine net length | 1.3 x Manhattan | 34 of 1,328 connections over (worst 2.695, 43.0 um for 16.0 um); 45 in release-6, 214 in release-3 | release-10 |
| one tile abstract for four instances | yes | passes | release-10 |
| power, workload | | tile 16.5 mW (release-8); top 133.2 mW with its four tiles | release-10 |

## What is closed and what is open

Closed: the specification, interface, design-review and integration documents;
the reference model and its self-test; the RTL of every unit at full size; the
self-checking testbench with the sustained workload's figures and the reset
rules below; coverage (100% of lines and branches at both levels) and the mutant
bars (top 93% and 95%, tile 100% and 90%); the tile's sign-off with the release
bars; the flow from synthesis to GDS at both levels with scan, the tile's tree,
the top's designed tree with its balance on the global routes and in the ECO,
antenna repair, fill and the ECO stage; at the top, DRC, LVS, antenna, gate
simulation, equivalence, crossings, grid, IR drop, power, electrical limits,
setup and hold (release-6; release-10 on the mended RTL); flat timing in both modes at both corners
(release-6, release-10); the flat insertion cap, skew and port-register window (release-8);
one `make signoff` from a clean checkout of one commit (release-6, release-7,
release-8); the hand-off views (`make views`) and integration notes of release
1.0; the project's floorplan check, SRAM-pin reset query, weight SRAM reset query,
four-state reset simulation, scan flush of every chain and tile-abstract check.

Open, each with its figure in `signoff/pending` where it has one:

- One clean run: the top's sign-off passes on release-10, an ECO rerun on
  release-8's build, not in one `make signoff` from a clean checkout. The
  typical-corner clock slew (release-6) and the port-register window pass
  since release-7: the leaf-buffer move (292de7d, `flow/eco_leaf.tcl`) and
  the trim pass's port-register floor (1b370af). `runs/top-route-32.tcl` is
  no longer part of the flow; it runs on release-6's 7_final (commit 6e7583f).
- Spine net length: 34 of 1,328 connections over 1.3 times their Manhattan
  length (release-8; 45 in release-6, 214 in release-3), worst 2.695
  (`u_tile1/pbeam_data[85]`, 43.0 um routed for 16.0 um, through one hold
  cell): return connections through one route-stage hold cell at the beam
  sum's early return registers, placed beside the line from tile pin to
  register where the rows are full, feed connections that the router took
  round, and weight-data connections. The feed lag (0860f6b) and the hold
  repair on extracted clock stages took out release-3's feed connections
  through ECO hold cells.
- Field channels: the gap beside the weight SRAM at 62% (127 of 206 tracks),
  over the 60% of review R3 (counted in release-3; the floorplan is unchanged).
- The integration notes describe release 1.0's views, not release-6's.
- Two tile mutants survive (98, 110: `term_valid` and `weight_valid_q` without
  reset) and two top mutants (15, 104; release-8's sign-off). The bench asserts each reset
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
