# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/release-6.png)

*Routed top of run release-6: the SRAM column on the west with the vertical
band along its edge (Metal4) and the gap beside the tiles, the four tiles and
the spine between the tile rows (Metal5). Drawn by `flow/image.py` with
`-rd kind=routed` from 7_final.def.*

Run release-6 is one `make signoff` from a clean checkout of commit 6e7583f
with an empty build, from start to end with no change to the checkout, and the
block is **not signed off**. The tile passes its sign-off with the release
bars (SIGNOFF PASS, 29 checks), with the same figures as release-2 and
release-3. The top passes 30 checks, setup (+0.037 ns) and hold (+0.046 ns)
among them for the first time in a release run, with DRC, LVS, antenna, gate
simulation, equivalence, crossings, grid, IR drop, power and the electrical
limits; it fails the clocks check on the clock slew at the typical corner,
154 ps against 150 ps at four flops of one leaf net of the tree. Of the
project's own checks, flat timing passes in both modes at both corners, the
insertion cap and skew pass (4.198 to 4.865 ns, 0.667 ns), and the
port-register window (from 4.336 ns, under 4.4 ns) and the spine net length
(45 misses) fail; the floorplan check, the four-state reset simulation, the
scan flush of every chain, the SRAM reset query and the tile-abstract check
pass. The outline is 2,764.80 x 2,126.88 um (1.300:1), and the
RTL is the frozen RTL of commit d45628a.

Against release-3 (commit 8330dd6, setup -0.499 ns) release-6 carries the
feed gate's 0.1 ns lag (0860f6b) and the two-part ECO (4a871bd, 4ebe73c). The
ECO's clock balance moves a branch no further than the setup slack of the
paths its sinks launch or take, less 0.2 ns; it is routed and extracted,
trimmed once on that extraction, and extracted again before the ECO's
repairs, which then see every clock net's parasitics. Its hold cells fell
from 2,663 to 156.

After release-6, commit 1b370af lets the trim pass delay a branch with a port
register under 4.45 ns: on the same routed top (run top-route-31, not a
release run) the port registers start at 4.423 ns and the insertion check
passes, with setup +0.040 ns and hold +0.026 ns in signoff's slack check. No
release run has it yet, and the typical-corner clock slew is not fixed in
any commit.

Release 1.0 (run release-1) is the hand-off that `doc/integration.rst`
describes; release-6's views are built by the same `make views` and differ in
the figures of `runs/release-6.rst`. The integration notes have not been
brought to release-6's figures.

## Targets and results

Figures are from run release-6 (commit 6e7583f) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | release-6 bench |
| beam latency, read to second beat | 12 cycles max | 12 | release-6 bench |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | release-3 (as tile-route-5; the tile is unchanged since) |
| top cells of its own | 15,000 estimated | 27,423 | release-3 (the top's RTL and synthesis are unchanged since) |
| tile setup WNS, slow corner, OCV, extracted | 0 | +0.107 ns | release-6 |
| tile hold WNS, fast corner | 0 | +0.088 ns | release-6 |
| top setup WNS, slow corner, OCV, extracted | 0 | +0.037 ns (release-3: -0.499 ns) | release-6 |
| top hold WNS, both corners | 0 | +0.046 ns (fast), +0.079 ns (slow, flat script) | release-6 |
| top clock slew, typical corner | 150 ps max | 154.25 ps at 4 of 5,758 clock pins | release-6 |
| flat timing, both levels' netlists and parasitics | 0 | func and shift pass at both corners (func slow +0.037 ns, worst hold +0.046 ns) | release-6 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um | release-6 |
| tile utilization at floorplan | 58% | 58.0% | release-6 |
| plain channel between tiles | 40 um max | 39.84 um | release-6 |
| field channels, vertical tracks used | 60% max (review R3) | 62% (gap beside the weight SRAM, 127 of 206 tracks) | release-3 (not counted again) |
| compute-clock insertion | 5.1 ns max | 4.198 to 4.865 ns; port registers 4.336 to 4.760 ns, under the 4.4 to 5.1 ns window (4.423 ns in top-route-31) | flat script, release-6 |
| compute-clock skew | 0.7 ns max | 0.667 ns (top flops 0.667 ns, SRAMs 0.303 ns, each tile 0.246 ns) | flat script, release-6 |
| static IR drop, tile | 1.5% | 0.261% (3.13 mV) | release-6 |
| static IR drop, top | 1.5% | 0.276% (3.31 mV) | release-6 |
| tile DRC, LVS | clean | clean, LVS passes | release-6 |
| top DRC, LVS, antenna | clean | clean, LVS passes, no antenna violation | release-6 |
| spine net length | 1.3 x Manhattan | 45 of 1,328 connections over (worst 2.68, 51.8 um for 19.3 um); 214 in release-3 | release-6 |
| one tile abstract for four instances | yes | passes | release-6 |
| power, workload | | tile 16.5 mW; top 133.2 mW with its four tiles | release-6 |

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
setup and hold (release-6); flat timing in both modes at both corners; the flat
insertion cap and skew; one `make signoff` from a clean checkout of one commit
(release-6); the hand-off views (`make views`) and integration notes of release
1.0; the project's floorplan check, SRAM-pin reset query, four-state reset
simulation, scan flush of every chain and tile-abstract check.

Open, each with its figure in `signoff/pending` where it has one:

- Top clock slew at the typical corner: 154.25 ps against 150 ps at four
  flops of the flagger engine 2's operand gate (release-6), at the far end of
  one leaf net (`clkbuf_3_7_0_u_flagger.g_engine[2].u_engine.operand_clk`,
  `sg13g2_buf_16`, 0.221 pF, 0.052 ns of slew at the buffer). The net comes
  from the tree stage; the flow times and repairs the slow and fast corners
  only, so it never saw the typical one. This is the only sign-off check that
  the top fails. The net's buffer and two others stand 240 um from their
  twelve flops; on release-6's routed top a script that moves those
  three buffers to their flops (run top-route-32, `runs/top-route-32.tcl`) brings the worst clock slew
  at the typical corner to 0.080 ns, and signoff's clocks, slack (+0.022 ns,
  +0.046 ns) and electrical checks pass; splitting the nets instead made it
  worse (0.175 ns). The flow does not have this yet.
- Port registers under their window: the corner turn's row registers at
  4.336 ns (release-6) against the 4.4 ns floor. They share their branch
  buffer with a stream-receiver register whose paths had 0.069 ns of setup
  slack, so the limited balance left that branch early. A twin buffer for
  such flops left them earlier still, since they are port registers
  themselves (top-route-30, not kept). Letting the trim pass delay a branch
  with a port register under 4.45 ns, within its setup limits (1b370af, after
  6e7583f), takes them to 4.423 ns, and then every check that was run passes
  except the net length: signoff's slack check (+0.040 ns setup, +0.026 ns
  hold), flat timing in both modes at both corners, insertion and skew
  (4.196 to 4.866 ns, 0.670 ns) (top-route-31). No release run has it yet.
- Spine net length: 45 of 1,328 connections over 1.3 times their Manhattan
  length (release-6; 214 in release-3): 21 return connections through one
  route-stage hold cell at the beam sum's early return registers, placed 15
  to 20 um beside the line from tile pin to register where the rows are
  full, 20 feed connections that the router took round, and four others. The
  feed lag (0860f6b) and the hold repair on extracted clock stages took out
  release-3's feed connections through ECO hold cells.
- Field channels: the gap beside the weight SRAM at 62% (127 of 206 tracks),
  over the 60% of review R3 (counted in release-3; the floorplan is unchanged).
- The integration notes describe release 1.0's views, not release-6's.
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
