# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Routed top](runs/top-route-3.png)

*Routed top after its ECO, run top-route-3: the SRAM column on the west with the
vertical band along the edge and the gap beside the tiles, the four tiles (Metal5
straps) and the spine between the tile rows.*

The design is **not signed off**. Both levels are routed to GDS and have had a
whole sign-off run. The tile of the frozen RTL (run tile-route-4) misses only
setup, by 0.084 ns on three pin registers. The top (run top-route-3) misses
setup by 1.342 ns after an ECO on its field's long nets, and also fails slew at
the SRAM pins, one antenna net, one DRC marker, the gate simulation and, among
the project's own checks, clock skew and spine net length. The RTL is frozen as
of commit d45628a, its last change. The outline that follows from it is
2,764.80 x 2,126.88 um (1.300:1).

The tile figures below come from tile-route-4 (commit 6b0ded4). The top was
built at commit 948718d on the tile of tile-route-3, the run before it, and
finished by the ECO of commit a12dee2; its figures and those of the flat checks
come from that build. The records are in `runs/`, the sign-off figures in
`runs/signoff.csv`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | tile-route-4 bench, 6b0ded4 |
| beam latency, read to second beat | 12 cycles max | 12 | tile-route-4 bench, 6b0ded4 |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 22,891 | tile-route-4, 6b0ded4 |
| top cells of its own | 15,000 estimated | 27,423 | top-route-3, 948718d |
| tile setup WNS, slow corner, OCV, extracted | 0 | -0.084 ns (3 endpoints) | tile-route-4, 6b0ded4 |
| tile hold WNS, fast corner | 0 | +0.030 ns | tile-route-4, 6b0ded4 |
| top setup WNS, slow corner, OCV, extracted | 0 | -1.342 ns (22 endpoints, tns -9.27 ns) | top-route-3, a12dee2 |
| top hold WNS, fast corner | 0 | +0.019 ns | top-route-3, a12dee2 |
| flat timing, both levels' netlists and parasitics | 0 | func slow -1.342 ns; func fast, shift slow and fast pass | top-route-3 with tile-route-3 |
| outline | 1.3:1 | 2,764.80 x 2,126.88 um at freeze; top-route-3 was built at 2,776.32 x 2,135.70 um | floorplan of the frozen RTL; top-route-3 |
| tile utilization at floorplan | 58% | 58.0% | tile-route-4, 6b0ded4 |
| plain channel between tiles | 40 um max | 39.84 um | top-route-3 |
| field channels, vertical tracks used | 60% max | 60% at most (band and gap); gap 66% in top-route-4 | top-route-3; top-route-4 |
| compute-clock insertion | 5.1 ns max | 4.027 to 4.971 ns | flat script, top-route-3 |
| compute-clock skew | 0.7 ns max | 0.944 ns (top flops alone 0.885 ns) | flat script, top-route-3 |
| static IR drop, tile | 1.5% | 0.324% | tile-route-4, 6b0ded4 |
| static IR drop, top | 1.5% | 0.768% | top-route-3 |
| tile DRC, LVS | clean | 0 markers, LVS passes | tile-route-4, 6b0ded4 |
| top DRC, LVS | clean | 1 marker (Metal2 space M2.b), LVS passes | top-route-3 |
| spine net length | 1.3 x Manhattan | 231 of 1,328 connections over (short feed nets through hold cells, worst 10.0) | top-route-3 |
| one tile abstract for four instances | yes | passes on the final top | top-route-3 |
| power, workload | | tile 16.3 mW; top 129.4 mW with four tiles of 16.5 mW | tile-route-4; top-route-3 |

## What is closed and what is open

Closed: the specification, interface and design-review documents; the
reference model and its self-test; the RTL of every unit at full size, now
frozen; the self-checking testbench (10 runs, all passing, with the sustained
workload's figures); coverage (100% of lines and branches at both levels) and
the mutant bars at both levels (top 93% and 95%, tile 100% and 90%); the
simulation at `MAC_UNITS` = 10; the flow from synthesis to GDS at both levels,
with scan stitched per clock domain, the tile's tree and the top's designed
tree, antenna repair, fill and an ECO stage; the hand-off views of the tile; the
project's checks that pass: the floorplan check and the SRAM-pin reset query on
the placed levels, the four-state reset simulation on the synthesized netlists,
and the scan flush of every chain and the tile-abstract check on the final
databases; the field's routing budget in top-route-3 (review R3).

Open, each with its figure in `signoff/pending`:

- Tile setup, -0.084 ns on three pin registers behind a 0.75 ns hold delay cell
  that the repair after the tree inserted (tile-route-4).
- Top setup, -1.342 ns after the ECO, on long field nets from the corner turn to
  the ingest's power registers and in the flagger's field selects. The
  global-route estimate is about 2 ns optimistic on these nets, and the ECO's
  repair could size but not buffer (top-route-3).
- Top slew and capacitance: 168 pins over at slow, worst 2.15 ns at an SRAM
  address pin against 0.6 ns, and 13 SRAM outputs over 64 fF; five gated clock
  roots drive 16 loads (the clock-stage fix that tile-route-4 carries has not
  run on the top).
- Top antenna: one net (`u_ingest.address[11]`, ratio 311 against 200).
- Top DRC: one Metal2 spacing marker (M2.b) at (2283.36, 1164.91) um.
- Top gate simulation: every run from seed 1 stopped at the tile's
  sample-interval assertion, which fired during reset. The assertion is now held
  off during reset (commit d45628a); the top's gate simulation has not run again.
- Compute-clock skew 0.944 ns against 0.7 ns, and the port registers at 4.22 to
  4.68 ns against the 4.4 to 5.1 ns window that the top's tree aims at.
- Spine net length: 231 of 1,328 connections exceed 1.3 times their Manhattan
  length, nearly all short feed nets that detour through a hold delay cell.
- The top of top-route-3 holds the tile of tile-route-3, not the frozen tile,
  so the top's `levels` check cannot pass until both are rebuilt together.
- `make signoff` (a clean rebuild of both levels with the ECO and every check)
  has not run end to end. A first build of the frozen RTL's top reached -0.089 ns
  after the repair at global route (against -0.573 ns in top-route-3) and then
  crashed in `remove_buffers` (signal 11 in the global router). The route stage
  no longer removes buffers after global routing; with that change the build
  (top-route-4) reached -1.428 ns after its first detailed route and was stopped
  there at landing, with 40 antenna nets unrepaired and no ECO.
- In top-route-4 the gap beside the tiles reaches 64% and 66% of its tracks at
  the north corner-turn and weight SRAMs, over the budget of 60% that
  top-route-3 met.
- Two tile mutants survive (98, 110: `term_valid` and `weight_valid_q` without
  reset); both differ only before the first clock edge of a reset, which the
  top's synchronizer always provides. Three top mutants survive (14, 15, 104),
  analysed in the last landing: order-free, equivalent by analysis, and an
  illegal sub-cycle reset.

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
