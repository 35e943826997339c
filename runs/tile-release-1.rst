==========================================================
tile-release-1: the tile judged with the release bars
==========================================================

The tile of the current flow (commit d55d9f5) is the tile of tile-route-5 bit
for bit: its 5_route database, GDS, LEF and three Liberty views equal those
built before, and a clean ``make signoff`` of d55d9f5 rebuilt them equal again.
It was judged with ``signoff run signoff/bfc_tile.toml --release --out
build/signoff/tile_release`` (10 minutes), which also compares the figures with
runs/signoff.csv: first at commit d55d9f5, whose bench ran the top RTL with the
ingest's sample-word copies, and again at commit 49ba8ba on the frozen RTL, after
the top's levels check had found the first report older than that RTL. Both
gave the same verdict and figures; the lines below are of the second.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_set_interval_cycles=4 bench_beam_latency_cycles=12 synth_cells=24004 die_area_um2=7.6948e+05
     core_area_um2=7.4298e+05 cell_area_um2=5.201e+05 wire_length_um=1.2951e+06 power_mw=16.471 period_ns=7.2727
     setup_slack_ns=0.10677 hold_slack_ns=0.088141 timed_endpoints=15898 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bfc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

With the release bars the DRC leaves out the kit's extra rules, as it does for
any release of over 10,000 cells, and density is not checked. The equivalence
of RTL and netlist rests on 20,000 random cycles for 250 of its 11,653 compare
points. The two surviving mutants (98, 110) are those argued in the README.

The ``make signoff`` target first combined ``--release`` with ``--record``, and
signoff refused that (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); it now runs ``--release`` alone.
