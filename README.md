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

The design is **not signed off**. The tile is routed and streamed to GDS and
has had a whole sign-off run, which fails on setup, antennas and one clock
fanout. The top is placed with its designed clock tree but not routed: its
field channels are over their routing budget. The figures below come from the
runs named, whose records are in `runs/`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sample-set interval | 4 cycles | 4 | bench, 0ba6c10 |
| beam latency, read to second beat | 12 cycles max | 12 | bench, 0ba6c10 |
| tile cells (synthesis, no buffers or ties) | 16,500 estimated | 23,672 | tile-place-2, 9d13848 |
| top cells of its own | 15,000 estimated | 27,041 | synthesis, 8bf22dd |
| tile setup WNS, slow corner, OCV, extracted | 0 | -0.433 ns (41 endpoints) | tile-route-2, 0ba6c10 |
| tile hold WNS, fast corner | 0 | +0.036 ns | tile-route-2, 0ba6c10 |
| top setup WNS, slow corner, OCV | 0 | +0.004 ns on placement estimates; not routed | top-cts-1, 0ba6c10 |
| outline | 1.3:1 | 2,694.24 x 2,072.70 um (1.2999:1) | top-place-2, 9d13848 |
| tile utilization at floorplan | 58% | 57.9% | tile-place-2, 9d13848 |
| plain channel between tiles | 40 um max | 39.84 um | top-place-2, 9d13848 |
| compute-clock insertion, skew | 5.1 ns, 0.7 ns | 4.36 to 5.00 ns, 0.65 ns (estimate from two reports, not the flat script) | top-cts-1, 0ba6c10 |
| static IR drop, tile | 1.5% | 0.287% | tile-route-2, 0ba6c10 |
| static IR drop, top | 1.5% | not run | |
| tile DRC, LVS | clean | 0 markers, LVS passes | tile-route-2, 0ba6c10 |
| spine net length | 1.3 x Manhattan | not routed | |
| one tile abstract for four instances | yes | passes on placed data; not run on final data | |

## What is closed and what is open

Closed: the specification, interface and design-review documents; the
reference model and its self-test; the RTL of every unit at full size; the
self-checking testbench (10 runs, all passing, with the sustained workload's
figures); coverage (96.6% of lines, 93.8% of branches) and the mutant bars; the
simulation at `MAC_UNITS` = 10; the flow through placement at both levels and
through GDS for the tile; the early sign-off runs of both levels; the
four-state reset simulation, the SRAM-pin reset query and the scan flush of
every chain (tile and top, on the clock-tree databases).

Open, each with its figure in `signoff/pending` where a sign-off run found it:

- Tile setup at the slow corner: -0.433 ns, all on the first-sample weight
  select into the beam half-sums. The fix is in the tile RTL (run record
  tile-route-1).
- Tile antennas (4 nets) and one clock buffer over the fanout limit of 8.
- The top's field channels: about 311 nets cross the north corner-turn SRAM
  against a budget of 60% of the band and gap, which reach 83% and 95% (run
  record top-cts-1). The top has no route, GDS or whole sign-off run yet, and
  the flat timing, flat insertion, net-length and abstract checks have not run
  on final data.
- Synthesis merges the four per-tile feed registers into one set, so the spine
  does not yet hold a register across from each tile's pins.
- The top's clock-tree stage names some buffers like their nets (`clk_delay_1`),
  so a netlist written from that database is refused by Yosys and Icarus. The
  crossings check was therefore run on the placed top, where it passes.
- `make signoff` has not run end to end after the last flow changes.
- The tile's own sign-off run draws its own mutants, and three of them survive
  (96, 99 and 110 in `rtl/bfc_tile_beam.sv` and `rtl/bfc_tile.sv`: a gate enable
  stuck at 1 and two flops that lose their reset). They have not been analysed
  yet.
- RTL freeze is not declared.
- Three mutants survive. Mutant 14 (the weight fetch starting a cycle early)
  shows only where the interface calls the order free; mutant 15 (a flag-store
  group written early) leaves every final flag unchanged, and the tool's proof
  was undecided; mutant 104 (a normalizer stage held valid) shows only after a
  reset pulse shorter than a clock cycle, which the interface now forbids.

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

`make` builds both levels to GDS and writes the hand-off views; `make signoff` rebuilds every level from a clean
checkout and runs the whole sign-off with the project's own checks.
