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

Since release-3 the top's ECO is split in two (commits 4a871bd and 4ebe73c).
Its clock balance moves a branch no further than the setup slack of the paths
its sinks launch or take, less 0.2 ns; it is routed and extracted, trimmed once
on that extraction, and extracted again before the ECO's repairs, which then
see every clock net's parasitics. On the routed top of run top-route-26, the
ECO stages of 4ebe73c (run top-route-29, not a release run) meet setup at
+0.037 ns and hold at +0.046 ns in signoff's own slack check, with the
figures recorded in `runs/signoff.csv`; flat timing in func mode passes at
both corners, the insertion cap and skew pass (4.198 to 4.865 ns, 0.667 ns),
the port registers start at 4.336 ns under their 4.4 ns window, and the spine
net length misses on 45 connections. A clean `make signoff` of commit 6e7583f
(release-6) was started from an empty build to confirm this in one run; its
outcome is in the section below when it has finished.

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
| top setup WNS, slow corner, OCV, extracted | 0 | -0.499 ns (TNS -2.403 ns); +0.037 ns in signoff's slack check | release-3; top-route-29 |
| top hold WNS, both corners | 0 | +0.055 ns (fast), +0.124 ns (slow); +0.046 ns (fast), +0.079 ns (slow) | release-3; top-route-29 |
| flat timing, both levels' netlists and parasitics | 0 | func slow -0.499 ns (the top paths above); func fast, shift slow and shift fast pass; func slow +0.037 ns and func fast pass (shift not run) | release-3; top-route-29 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | release-3 |
| tile utilization at floorplan | 58% | 58.0% | release-3 |
| plain channel between tiles | 40 um max | 39.84 um | release-3 |
| field channels, vertical tracks used | 60% max (review R3) | 62% (gap beside the weight SRAM, 127 of 206 tracks) | release-3 |
| compute-clock insertion | 5.1 ns max | 4.414 to 5.075 ns, port registers 4.704 to 4.895 ns, inside the 4.4 to 5.1 ns window; 4.198 to 4.865 ns, port registers 4.336 to 4.760 ns, under the window | flat script, release-3; top-route-29 |
| compute-clock skew | 0.7 ns max | 0.661 ns (top flops 0.483 ns, SRAMs 0.266 ns, each tile 0.246 ns); 0.667 ns | flat script, release-3; top-route-29 |
| static IR drop, tile | 1.5% | 0.261% | release-3 |
| static IR drop, top | 1.5% | 0.27% (3.26 mV) | release-3 |
| tile DRC, LVS | clean | clean, LVS passes | release-3 |
| top DRC, LVS, antenna | clean | clean, LVS passes, no antenna violation | release-3 |
| spine net length | 1.3 x Manhattan | 214 of 1,328 connections over (worst 9.92, 150.6 um for 15.2 um); 45 (worst 2.68) | release-3; top-route-29 |
| one tile abstract for four instances | yes | passes | release-3 |
| power, workload | | tile 16.5 mW; top 134.2 mW with its four tiles; top 133.2 mW | release-3; top-route-29 |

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

- Top setup in a release run: -0.499 ns in release-3, on the ingest's
  read-modify-write, `u_ingest.g_sram[4].data_q[13]` into the data pins of
  `u_sram4`. The route stage's hold repair left four delay cells (2.6 ns) on
  the read register's paths, two at its output, and the ECO's balance then
  added 0.40 ns in front of its read gate with no parasitics for its new
  stages. The two-part ECO (4a871bd, 4ebe73c) limits the balance by setup
  slack and extracts it before the repairs: +0.041 ns (top-route-28) and
  +0.037 ns (top-route-29, the figure that signoff's slack check gives on
  that build). The signoff row for the top's setup is taken out of
  `signoff/pending` on that evidence; release-6 has to confirm it from one
  clean run. Earlier attempts: top-route-7 to -27 (the run table).
- Port registers under their window: the corner turn's row registers at
  4.336 ns (top-route-29) against the 4.4 ns floor. They share their branch
  buffer with a stream-receiver register whose paths had 0.069 ns of setup
  slack, so the limited balance left that branch early. A twin buffer for
  such flops left them earlier still, since they are port registers
  themselves (top-route-30, not kept). Letting the trim pass delay a branch
  with a port register under 4.45 ns, within its setup limits (committed
  after 6e7583f), takes them to 4.423 ns, and then every check that was run
  passes except the net length: signoff's slack check (+0.040 ns setup,
  +0.026 ns hold), flat func timing at both corners, insertion and skew
  (4.196 to 4.866 ns, 0.670 ns) (top-route-31). Release-6 does not have it.
- Spine net length: 45 of 1,328 connections over 1.3 times their Manhattan
  length (top-route-29; 214 in release-3): 21 return connections through a
  hold cell at the beam sum's early return registers, 20 feed connections
  that the router took round and four others. The feed lag (0860f6b) and the hold repair on
  extracted clock stages (156 ECO hold cells where release-3 had 2,663) took
  out release-3's feed connections through hold cells.
- The ECO's balance left a flagger group gate's flops late in release-3
  (5.075 ns) and over the cap in top-route-26 (5.238 ns) and -28 (5.193 ns,
  two stages that legalization put 60 and 76 um from their tap); the trim pass
  of 4ebe73c takes them to 4.865 ns (top-route-29).
- Field channels: the gap beside the weight SRAM at 62% (127 of 206 tracks),
  over the 60% of review R3.
- Flat timing: func at slow missed setup by 0.499 ns in release-3; in
  top-route-29 func passes at both corners (shift not run there).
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
