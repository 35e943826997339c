# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/release-3.png)

*Routed top of run release-3: the SRAM column on the west with the vertical
band along its edge (Metal4) and the gap beside the tiles, the four tiles and
the spine between the tile rows (Metal5). Drawn by `flow/image.py` with
`-rd kind=routed` from 7_final.def.*

Run release-3 is one `make signoff` from a clean checkout of commit 8330dd6
with an empty build on a new machine, from start to end with no change to the
checkout, and the block is **not signed off**. The tile passes its sign-off
with the release bars (SIGNOFF PASS, 29 checks), with the same figures as
release-2. The top passes 30 checks: DRC, LVS, antenna, gate simulation,
equivalence, crossings, grid, IR drop, power, the electrical limits and hold
at both corners; it misses setup by 0.499 ns on the ingest's
read-modify-write into the data pins of two ingest SRAMs. Of the project's own
checks, the flat clock insertion and skew pass (0.661 ns), and the spine net
length (214 misses) and the flat timing (the same setup paths) fail. The
outline is 2,764.80 x 2,126.88 um (1.300:1), and the RTL is the frozen RTL of
commit d45628a.

Release-3 closes the set-word paths that limited release-2: the ECO's driver
buffers now take every long net whose driver pin has under 0.2 ns of setup
slack (commit c3689b2), and the set-word register of release-2's worst path
drives its field wire through one. The corner turn's word gate also runs
0.15 ns early (8330dd6).

After release-3, commit 0860f6b makes the feed gate run 0.1 ns late, so that
the feed connections' hold needs no ECO cell: in run top-route-26 (the flow
of 0860f6b, not a release run) the spine net-length misses fell from 214 to
46, while that run's tree came out with other misses (setup -0.673 ns on the
same ingest paths, hold -0.052 ns at fast in one flagger engine, a flagger
group's flops at 5.238 ns over the insertion cap). No release run has the
lag yet.

Release 1.0 (run release-1) is the hand-off that `doc/integration.rst`
describes; release-3's views are built by the same `make views` and differ in
the figures of `runs/release-3.rst`. The integration notes have not been
brought to release-2's or release-3's figures.

## Targets and results

Figures are from run release-3 (commit 8330dd6) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | release-3 bench |
| beam latency, read to second beat | 12 cycles max | 12 | release-3 bench |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | release-3 (as tile-route-5) |
| top cells of its own | 15,000 estimated | 27,423 | release-3 |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | release-3 |
| tile hold WNS, fast corner | 0 | +0.088 ns | release-3 |
| top setup WNS, slow corner, OCV, extracted | 0 | -0.499 ns (TNS -2.403 ns); best -0.367 ns | release-3; top-route-8 |
| top hold WNS, both corners | 0 | +0.055 ns (fast), +0.124 ns (slow) | release-3 |
| flat timing, both levels' netlists and parasitics | 0 | func slow -0.499 ns (the top paths above); func fast, shift slow and shift fast pass | release-3 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | release-3 |
| tile utilization at floorplan | 58% | 58.0% | release-3 |
| plain channel between tiles | 40 um max | 39.84 um | release-3 |
| field channels, vertical tracks used | 60% max (review R3) | 62% (gap beside the weight SRAM, 127 of 206 tracks) | release-3 |
| compute-clock insertion | 5.1 ns max | 4.414 to 5.075 ns; port registers 4.704 to 4.895 ns, inside the 4.4 to 5.1 ns window | flat script, release-3 |
| compute-clock skew | 0.7 ns max | 0.661 ns (top flops 0.483 ns, SRAMs 0.266 ns, each tile 0.246 ns) | flat script, release-3 |
| static IR drop, tile | 1.5% | 0.261% | release-3 |
| static IR drop, top | 1.5% | 0.27% (3.26 mV) | release-3 |
| tile DRC, LVS | clean | clean, LVS passes | release-3 |
| top DRC, LVS, antenna | clean | clean, LVS passes, no antenna violation | release-3 |
| spine net length | 1.3 x Manhattan | 214 of 1,328 connections over (worst 9.92, 150.6 um for 15.2 um); best 46 | release-3; top-route-26 |
| one tile abstract for four instances | yes | passes | release-3 |
| power, workload | | tile 16.5 mW; top 134.2 mW with its four tiles | release-3 |

## What is closed and what is open

Closed: the specification, interface, design-review and integration documents;
the reference model and its self-test; the RTL of every unit at full size; the
self-checking testbench with the sustained workload's figures and the reset
rules below; coverage (100% of lines and branches at both levels) and the mutant
bars (top 93% and 95%, tile 100% and 90%); the tile's sign-off with the release
bars; the flow from synthesis to GDS at both levels with scan, the tile's tree,
the top's designed tree with its balance on the global routes and in the ECO,
antenna repair, fill and the ECO stage; at the top, DRC, LVS, antenna, gate
simulation, equivalence, crossings, grid, IR drop, power, electrical limits and
hold; the set-word setup paths of release-2; the flat insertion cap, port-register
window and skew; one `make signoff` from a clean checkout of one commit
(release-3); the hand-off views (`make views`) and integration notes of release
1.0; the project's floorplan check, SRAM-pin reset query, four-state reset
simulation, scan flush of every chain and tile-abstract check.

Open, each with its figure in `signoff/pending`:

- Top setup: -0.499 ns (release-3) on the ingest's read-modify-write,
  `u_ingest.g_sram[4].data_q[13]` into the data pins of `u_sram4` and
  `u_ingest.first` into `u_sram5` (-0.441 ns); the best is -0.367 ns
  (top-route-8). Two causes stack on these paths: the route stage's hold
  repair left four delay cells (2.6 ns) on the read register's paths, two at
  its output where every path from it passes them, and the ECO's balance then
  added 0.40 ns in front of its read gate, so that the register launches
  0.7 ns after the SRAM's clock pin where the plan has 0.3 ns. The ECO's
  estimate did not see the miss, since its new clock stages have no
  parasitics there: sizing the delay cells on failing paths down in the ECO
  (top-route-27, not kept) swapped one cell, none of these four, and came
  out at -0.514 ns.
  Earlier attempts, on the set word: the ECO's sizing (top-route-7 and -8),
  the ingest's own sample-word copies (withdrawn, top-route-10 to -12), the
  clock balance with the ECO's driver buffers (top-route-13), the early
  return branch with the ECO's hold and design repair kept off the field
  wires (top-route-14 to -18), hold cells that no longer drive field wires
  with an ECO that sizes without losing parasitics (top-route-19 to -22), and
  the driver buffers by name and path search (top-route-23 to -25), closed
  by driver-pin slack in release-3.
- Spine net length: 214 of 1,328 connections over 1.3 times their Manhattan
  length (release-3), feed connections through one hold cell of the ECO that
  legalization placed off the line. With the feed gate 0.1 ns late (0860f6b,
  top-route-26), 46: 21 return connections through a hold cell at the beam
  sum's return registers, 20 feed connections that the router took round,
  and five others; no release run has the lag yet.
- The ECO's balance leaves branches late: a flagger group gate's flops at
  5.075 ns in release-3, 0.025 ns under the cap, and at 5.238 ns, over it, in
  top-route-26.
- Field channels: the gap beside the weight SRAM at 62% (127 of 206 tracks),
  over the 60% of review R3.
- Flat timing: func at slow misses setup by 0.499 ns on the top's own paths
  above (release-3); func at fast and shift at both corners pass.
- The integration notes describe release 1.0's views, not release-3's.
- Two tile mutants survive (98, 110: `term_valid` and `weight_valid_q` without
  reset) and three top mutants (14, 15, 104). The bench asserts each reset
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
