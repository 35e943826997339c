# gudja-bfc

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip, built as one hard macro on IHP SG13G2 at 137.5 MHz. It takes a
sample set of 16 complex 4-bit inputs every four cycles, flags interference by
spectral kurtosis, turns each frame of 64 spectra to channel-major order in
place, and forms four beams and the full correlation matrix of every channel.
The top `bfc_top` holds the 13 SRAMs, ingest, flagger, corner turn and output
logic; the partition `bfc_tile` is hardened once and placed four times.

![Top placement](runs/top-place-2.png)

*Placed top, run top-place-2: the SRAM column on the west, the four tiles and
the spine between the tile rows.*

The design is **not signed off**. Both levels are placed on the designed
floorplan; clock trees, routing and the whole sign-off runs are in progress.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | bench, 8bf22dd |
| beam latency, read to second beat | 12 cycles max | 12 | bench, 8bf22dd |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 23,672 | tile-place-2, 9d13848 |
| top cells of its own | 15,000 estimated | 27,041 | synthesis, 8bf22dd |
| tile placed setup WNS, slow corner, OCV | -0.36 ns or better before routing | +0.013 ns | tile-place-2, 9d13848 |
| top placed setup WNS, slow corner, OCV | -0.36 ns or better before routing | -0.354 ns | top-place-2, 9d13848 |
| outline | 1.3:1 | 2,694.24 x 2,072.70 um (1.2999:1) | top-place-2, 9d13848 |
| tile utilization at floorplan | 58% | 57.9% | tile-place-2, 9d13848 |
| plain channel between tiles | 40 um max | 39.84 um | top-place-2, 9d13848 |
| compute-clock insertion, skew | 5.1 ns, 0.7 ns | not built yet | |
| static IR drop per level | 1.5% | not run yet | |
| spine net length | 1.3 x Manhattan | not routed yet | |

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the RTL
of every unit at full size, the self-checking testbench (10 runs, all passing,
with the sustained workload's figures), coverage and the mutant bars at the
top, the interval-3 simulation, the flow through detailed placement at both
levels, and the early sign-off runs of both levels.

Open: scan stitching, clock trees, routing, GDS and the whole sign-off runs;
the project's own post-route checks. Every miss stands in `signoff/pending`.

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
on the top and `--only lock,design,bench` on the tile, the interval-3 simulation,
both levels through placement with the placement gate and the floorplan check,
and `signoff run --early` on each level.

`make` builds both levels; `make signoff` rebuilds every level from a clean
checkout and runs the whole sign-off with the project's own checks.
