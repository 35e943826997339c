==========================================================================
release-10: release-8's build with the ECO stage rerun at commit 05ae6d7
==========================================================================

Not a clean ``make signoff``. As in release-9, release-8's build (commit
a693761) was copied whole and the checkout moved, here to commit 05ae6d7,
whose flow changes against a693761 are in ``flow/eco.tcl`` only; ``make
top-eco_final views THREADS=8`` reran eco (1058 s), eco_final (93 s) and
views (135 s). The tile and every top stage before the ECO are release-8's,
and the top's sign-off read the tile's sign-off folder of release-8 (the
same tile build, SIGNOFF PASS, ``runs/release-7.rst``). A clean ``make
signoff`` of a commit with this ECO has not been run.

The ECO's log: 32 driver buffers; 27 existing cells moved by legalization,
18 of them over 20 um put back with their old master, place and
orientation; 3 driver buffers over 100 um from their drivers taken out;
190 hold cells; 467 nets routed again.

Top
===

``signoff run signoff/bfc_top.toml --release -j 12``:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=8.1053e+05 wire_length_um=3.2115e+06 power_mw=133.19 period_ns=7.2727
            setup_slack_ns=0.082133 hold_slack_ns=0.031417 timed_endpoints=27784 exceptions=18 excepted_endpoints=352
   SIGNOFF PASS bfc_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
==========

.. code-block:: text

   compute clock insertion   all sinks 4.276 to 4.857 ns, skew 0.580 ns; port registers 4.588 to 4.731 ns   PASS
   flat timing func slow     setup +0.082 ns, hold +0.135 ns      PASS
   flat timing func fast     setup +2.609 ns, hold +0.031 ns      PASS
   flat timing shift slow    setup +6.517 ns, hold +0.135 ns      PASS
   flat timing shift fast    setup +6.975 ns, hold +0.031 ns      PASS
   spine net length          34 of 1,328 connections over 1.3 (worst 2.695, u_tile1/pbeam_data[85])       FAIL
   floorplan (both levels), reset X check (both), scan flush (both levels)                                PASS
   SRAM reset query (both levels), weight SRAM reset query (synthesized and placed top), tile abstract     PASS
