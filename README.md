# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/release-1.png)

*Routed top of release 1.0, run release-1: the SRAM column on the west with the
vertical band along its edge (Metal4) and the gap beside the tiles, the four
tiles and the spine between the tile rows (Metal5). Drawn by `flow/image.py`
with `-rd kind=routed` from 7_final.def.*

Release 1.0 is made from run release-1, and it is **not signed off**. The run is
one `make signoff` from a clean checkout of commit 7b93add with an empty build.
Before its ECO stage began, the checkout was moved to commit c8a4416, which
changes only the ECO's script and run records, so that the ECO ran with the
fixes of top-route-16 to -18. No earlier stage reads a file that changed, as
make's content stamps confirm, and the figures below are those of commit
c8a4416. A run of one commit from start to end is still to be made.

The tile passes its sign-off with the release bars (SIGNOFF PASS, 29 checks),
and the flow still rebuilds it bit for bit. The top passes DRC, LVS, antenna,
gate simulation, equivalence, crossings, grid, IR drop, power and the
electrical limits, and holds at both corners, but misses setup by 0.658 ns on
the corner turn's set word into the ingest's squared-power registers. Of the
project's own checks, the flat clock skew (0.754 ns) and the spine net length
(138 misses) fail. Its figures are recorded in `runs/signoff.csv`. The best
setup of any routed top is still -0.367 ns (run top-route-8, commit ff17362),
which misses the skew and electrical limits instead. The outline is
2,764.80 x 2,126.88 um (1.300:1), and the RTL is the frozen RTL of commit
d45628a.

## Targets and results

Figures are from run release-1 unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | release-1 bench |
| beam latency, read to second beat | 12 cycles max | 12 | release-1 bench |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | release-1 (as tile-route-5) |
| top cells of its own | 15,000 estimated | 27,423 | release-1 |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | release-1 |
| tile hold WNS, fast corner | 0 | +0.088 ns | release-1 |
| top setup WNS, slow corner, OCV, extracted | 0 | -0.658 ns (TNS -1.648 ns); best -0.367 ns | release-1; top-route-8 |
| top hold WNS, both corners | 0 | +0.057 ns (fast), +0.104 ns (slow) | release-1 |
| flat timing, both levels' netlists and parasitics | 0 | func slow -0.658 ns (the top paths above); func fast, shift slow and shift fast pass, hold +0.057 ns at fast | release-1 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | release-1 |
| tile utilization at floorplan | 58% | 58.0% | release-1 |
| plain channel between tiles | 40 um max | 39.84 um | release-1 |
| field channels, vertical tracks used | 60% max (review R3) | 61% (gap beside the weight SRAM, 126 of 206 tracks) | release-1 |
| compute-clock insertion | 5.1 ns max | 4.267 to 5.022 ns; port registers 4.553 to 4.797 ns, inside the 4.4 to 5.1 ns window | flat script, release-1 |
| compute-clock skew | 0.7 ns max | 0.754 ns (top flops 0.580 ns, SRAMs 0.434 ns, each tile 0.246 ns); 0.660 ns in top-route-13 | flat script, release-1 |
| static IR drop, tile | 1.5% | 0.261% | release-1 |
| static IR drop, top | 1.5% | 0.30% (VSS 3.61 mV, VDD 2.08 mV) | release-1 |
| tile DRC, LVS | clean | clean, LVS passes | release-1 |
| top DRC, LVS, antenna | clean | clean, LVS passes, no antenna violation | release-1 |
| spine net length | 1.3 x Manhattan | 138 of 1,328 connections over (worst 7.46, 106.9 um for 14.3 um); best 52 | release-1; top-route-8 |
| one tile abstract for four instances | yes | passes | release-1 |
| power, workload | | tile 16.5 mW; top 133.4 mW with its four tiles | release-1 |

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
hold; the flat insertion cap and port-register window; the hand-off views
(`make views`) and integration notes of release 1.0; the project's floorplan
check, SRAM-pin reset query, four-state reset simulation, scan flush of every
chain and tile-abstract check.

Open, each with its figure in `signoff/pending`:

- Top setup: -0.658 ns on the corner turn's set word into the ingest's
  squared-power registers (release-1); the best is -0.367 ns (top-route-8).
  Four attempts have not closed it: the ECO's sizing (top-route-7 and -8), the
  ingest's own sample-word copies (withdrawn, top-route-10 to -12), the clock
  balance with the ECO's driver buffers (top-route-13), and the early return
  branch without the spine alignment, with the ECO's hold and design repair
  kept off the field wires (top-route-14 to -18). What limits it now is a hold
  delay cell that the tree or route stage's `repair_timing -hold` put in front
  of a field wire (1.49 ns on the worst path); the ECO already places its hold
  cells at the endpoints, and the earlier stages should do the same.
- Compute-clock skew: 0.754 ns flat against 0.7 ns (release-1), from the SRAM
  clock pins at 4.267 ns to the latest top flops at 5.022 ns. It passed at
  0.660 ns in top-route-13; the ECO's balance stages still move up to 98 um
  in legalization.
- Spine net length: 138 of 1,328 connections over 1.3 times their Manhattan
  length (release-1), feed connections through one hold cell of the ECO that
  legalization placed off the line; top-route-8 had 52.
- Field channels: the gap beside the weight SRAM at 61% (126 of 206 tracks),
  over the 60% of review R3.
- Flat timing: func at slow misses setup by 0.658 ns on the top's own paths
  above (release-1); func at fast and shift at both corners pass.
- `make signoff` ran end to end once (release-1), but its checkout moved
  between two commits before the ECO stage, as said above.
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
