# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/release-2.png)

*Routed top of run release-2: the SRAM column on the west with the vertical
band along its edge (Metal4) and the gap beside the tiles, the four tiles and
the spine between the tile rows (Metal5). Drawn by `flow/image.py` with
`-rd kind=routed` from 7_final.def.*

Run release-2 is one `make signoff` from a clean checkout of commit 0ef1d26
with an empty build, from start to end with no change to the checkout, and
the block is **not signed off**. The tile passes its sign-off with the release
bars (SIGNOFF PASS, 29 checks), rebuilt bit for bit. The top passes 30 checks:
DRC, LVS, antenna, gate simulation, equivalence, crossings, grid, IR drop,
power, the electrical limits and hold at both corners; it misses setup by
0.514 ns on the corner turn's set word into the ingest's squared-power
registers. Of the project's own checks, the flat clock skew now passes (0.682
ns), and the spine net length (153 misses) and the flat timing (the same setup
paths) fail. The record check compares its figures with those recorded from
run top-route-22, whose database the release run repeats bit for bit. The
outline is 2,764.80 x 2,126.88 um (1.300:1), and the RTL is the frozen RTL of
commit d45628a.

Release 1.0 (run release-1) is the hand-off that `doc/integration.rst`
describes; release-2's views are built by the same `make views` and differ in
the figures of `runs/release-2.rst`. The integration notes have not yet been
brought to release-2's figures.

The cause of the remaining setup miss was found after release-2 had started
(run top-route-23): the ECO's driver buffers looked each net up by the timer's
name, so every bus-bit net such as `set_word[43]` was passed over without a
word, and the set-word registers never got the buffer that takes their field
wire. The lookup is fixed in `flow/eco.tcl` from commit 4b1b84f, after
release-2; alone it did not buffer that register (run top-route-24), since the
search takes one path per endpoint, and the two are tried together in run
top-route-25. Neither is in release-2.

## Targets and results

Figures are from run release-2 (commit 0ef1d26) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | release-2 bench |
| beam latency, read to second beat | 12 cycles max | 12 | release-2 bench |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | release-2 (as tile-route-5) |
| top cells of its own | 15,000 estimated | 27,423 | release-2 |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | release-2 |
| tile hold WNS, fast corner | 0 | +0.088 ns | release-2 |
| top setup WNS, slow corner, OCV, extracted | 0 | -0.514 ns (TNS -1.590 ns); best -0.367 ns | release-2; top-route-8 |
| top hold WNS, both corners | 0 | +0.050 ns (fast), +0.111 ns (slow) | release-2 |
| flat timing, both levels' netlists and parasitics | 0 | func slow -0.514 ns (the top paths above); func fast, shift slow and shift fast pass | release-2 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | release-2 |
| tile utilization at floorplan | 58% | 58.0% | release-2 |
| plain channel between tiles | 40 um max | 39.84 um | release-2 |
| field channels, vertical tracks used | 60% max (review R3) | 61% (gap beside the weight SRAM, 126 of 206 tracks) | release-2 |
| compute-clock insertion | 5.1 ns max | 4.392 to 5.073 ns; port registers 4.643 to 4.924 ns, inside the 4.4 to 5.1 ns window | flat script, release-2 |
| compute-clock skew | 0.7 ns max | 0.682 ns (top flops 0.631 ns, SRAMs 0.307 ns, each tile 0.246 ns) | flat script, release-2 |
| static IR drop, tile | 1.5% | 0.261% | release-2 |
| static IR drop, top | 1.5% | 0.30% (VSS 3.62 mV, VDD 2.08 mV) | release-2 |
| tile DRC, LVS | clean | clean, LVS passes | release-2 |
| top DRC, LVS, antenna | clean | clean, LVS passes, no antenna violation | release-2 |
| spine net length | 1.3 x Manhattan | 153 of 1,328 connections over (worst 7.45, 106.8 um for 14.3 um); best 52 | release-2; top-route-8 |
| one tile abstract for four instances | yes | passes | release-2 |
| power, workload | | tile 16.5 mW; top 133.9 mW with its four tiles | release-2 |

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
hold; the flat insertion cap, port-register window and skew; one `make
signoff` from a clean checkout of one commit (release-2); the hand-off views
(`make views`) and integration notes of release 1.0; the project's floorplan
check, SRAM-pin reset query, four-state reset simulation, scan flush of every
chain and tile-abstract check.

Open, each with its figure in `signoff/pending`:

- Top setup: -0.514 ns on the corner turn's set word into the ingest's
  squared-power registers (release-2); the best is -0.367 ns (top-route-8).
  Five attempts have not closed it: the ECO's sizing (top-route-7 and -8), the
  ingest's own sample-word copies (withdrawn, top-route-10 to -12), the clock
  balance with the ECO's driver buffers (top-route-13), the early return
  branch with the ECO's hold and design repair kept off the field wires
  (top-route-14 to -18), and hold cells that no longer drive field wires with
  an ECO that sizes without losing parasitics (top-route-19 to -22). What
  limits it is a set-word register that drives its 330 um field wire in
  0.823 ns: the ECO's driver buffers passed over every bus-bit net because of
  a name lookup (top-route-23), fixed after release-2; with the fix alone
  (top-route-24) its search, one path per endpoint, still missed the register.
- Spine net length: 153 of 1,328 connections over 1.3 times their Manhattan
  length (release-2), feed connections through one hold cell of the ECO that
  legalization placed off the line; top-route-8 had 52. The ECO's wider hold
  margin is meant only for sinks whose clock its balance moved, but the
  balance moves almost every clock (5,113 of 5,680 sinks), so the feed
  connections keep their cells.
- Field channels: the gap beside the weight SRAM at 61% (126 of 206 tracks),
  over the 60% of review R3.
- Flat timing: func at slow misses setup by 0.514 ns on the top's own paths
  above (release-2); func at fast and shift at both corners pass.
- The integration notes describe release 1.0's views, not release-2's.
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
