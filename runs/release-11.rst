==========================================================================
release-11: make signoff of commit 208182d
==========================================================================

``make signoff THREADS=8`` from a clean checkout of commit 208182d with an
empty build. No file of the checkout changed during the run. The flow
differs from release-8's (commit a693761) only in ``flow/eco.tcl``: the
ECO puts a resized cell that legalization moved over 20 um back with its
old master, place and orientation, and takes out a driver buffer left over
100 um from its driver. ``make signoff`` ended with exit 1, from the spine
net-length check alone; every other step passed.

Stage times on this machine (the tile's route took 698 s here against
1589 s in release-8, on another machine):

.. code-block:: text

   bfc_tile: route done in 698 s
   bfc_top: cts done in 188 s
   bfc_top: route_clock done in 243 s
   bfc_top: route done in 1662 s
   bfc_top: eco_leaf done in 196 s
   bfc_top: eco_clock done in 283 s
   bfc_top: eco_trim done in 237 s
   bfc_top: eco done in 478 s
   bfc_top: views done in 77 s

The ECO's log: 32 driver buffers; 27 existing cells moved by legalization,
18 of them over 20 um put back with their old master, place and
orientation (among them the ingest registers ``g_sram[3].data_q[33]``,
``g_sram[3].data_q[46]`` and ``g_sram[2].data_q[45]``, moved 338.8, 229.1 and
219.8 um); 3 driver buffers over 100 um from their drivers taken out; 467
nets routed again.

The figures below equal release-8's for the tile and release-10's for the
top to the last digit, and the routed top drawn by ``flow/image.py`` is the
same file, byte for byte, as release-10's picture.

Tile
====

``signoff run signoff/bfc_tile.toml --release -j 4``:

.. code-block:: text

   PASS  bench        6 of 6 items passed
   PASS  ir           2 of 2 items passed      VDD 0.261% (3.13 mV), VSS 0.229% (2.75 mV)
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       10 of 10 items passed    typical-corner clock slew 77.0 ps
   PASS  record       16 of 16 items passed
   figures: bench_set_interval_cycles=4 bench_beam_latency_cycles=12 synth_cells=24004 die_area_um2=7.6948e+05
            core_area_um2=7.4298e+05 cell_area_um2=5.201e+05 wire_length_um=1.2951e+06 power_mw=16.471
            period_ns=7.2727 setup_slack_ns=0.10677 hold_slack_ns=0.088141 timed_endpoints=15898 exceptions=2
            excepted_endpoints=0
   SIGNOFF PASS bfc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top
===

``signoff run signoff/bfc_top.toml --release -j 8``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed      0 nets break an antenna rule
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed    setup +0.082 ns (u_ingest.g_sram[3].data_q[46] -> u_sram3 A_DIN[63])
   PASS  clocks       16 of 16 items passed    typical-corner clock slew 104.28 ps, 0 of 5760 pins over 150 ps
   PASS  power        4 of 4 items passed      133.2 mW, workload case, typical corner
   PASS  ir           2 of 2 items passed      VSS 0.443% (5.32 mV), VDD 0.199% (2.39 mV)
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: bench_set_interval_cycles=4 bench_beam_latency_cycles=12 synth_cells=31365 die_area_um2=5.8804e+06
            core_area_um2=5.7992e+06 cell_area_um2=8.1053e+05 wire_length_um=3.2115e+06 power_mw=133.19
            period_ns=7.2727 setup_slack_ns=0.082133 hold_slack_ns=0.031417 timed_endpoints=27784
            exceptions=18 excepted_endpoints=352 max_delays_ns=17.273
   SIGNOFF PASS bfc_top: 31 passed; not applicable: frozen, rebuilt, faults

Other figures of the build
==========================

.. code-block:: text

   synthesis, without buffers, ties and delay cells   tile 22,891 cells (3,809 flops); top 27,222 (5,761 flops)
   field channels at global route (5_field_channels)  worst 126 of 206 tracks (61%), the gap beside the weight
                                                       SRAM and the gap beside u_corner_turn.u_sram_n1
   floorplan check                                    die 2764.80 x 2126.88 um (1.2999:1); tile channels
                                                       39.84 um; tile core 0.580 logic and flops (3_place)

The synthesis counts are of the instances in each level's ``1_synth.v``
(buffers ``sg13g2_buf_*``, ties and the one ``sg13g2_dlygate4sd2_1`` left
out; the top's count leaves out its SRAMs and tiles).

Own checks
==========

.. code-block:: text

   compute clock insertion   all sinks 4.276 to 4.857 ns, skew 0.580 ns; port registers 4.588 to 4.731 ns   PASS
   flat timing func slow     setup +0.082 ns, hold +0.135 ns      PASS
   flat timing func fast     setup +2.609 ns, hold +0.031 ns      PASS
   flat timing shift slow    setup +6.517 ns, hold +0.135 ns      PASS
   flat timing shift fast    setup +6.975 ns, hold +0.031 ns      PASS
   floorplan                 both levels, every item              PASS
   spine net length          34 of 1,328 connections over 1.3 (worst 2.695, u_tile1/pbeam_data[85],
                             43.0 um routed for 16.0 um, through one hold cell)                          FAIL
   reset X check             RTL and gate level                   PASS
   scan flush                tile (1 chain), top (7 chains)       PASS
   SRAM reset query          synthesized and placed top           PASS
   tile abstract             573 items equal                      PASS
   weight SRAM reset query   synthesized and placed top           PASS

The spine net-length misses by kind: return connections through one
route-stage hold cell at the beam sum's early return registers (worst
2.695), feed connections routed round (worst 1.789), and weight-data
connections (worst 1.577). They stand in ``signoff/pending``.
