==========================================================================
release-7 and release-8: make signoff of commit a693761
==========================================================================

``make signoff THREADS=8`` from a clean checkout of commit a693761 with an
empty build, twice: release-7 on one machine, release-8 on its replacement
(the build of release-7 went with the first machine, so release-7 has no
picture). No file of the checkout changed during either run. Against
release-6 they carry the mended RTL of 88e6ca7 (the restart's *lost* mark
taken at a channel's sample 63, and the weight SRAM's command signals cleared
synchronously), the trim pass's port-register floor (1b370af) and the ECO's
leaf-buffer move (292de7d). The two runs gave the same figures to the last
digit (``figures:`` lines below are release-8's, equal to release-7's).
Release-8's stage times:

.. code-block:: text

   bfc_tile: route done in 1589 s
   bfc_top: cts done in 424 s
   bfc_top: route_clock done in 410 s
   bfc_top: route done in 2936 s
   bfc_top: eco_leaf done in 391 s
   bfc_top: eco_clock done in 561 s
   bfc_top: eco_trim done in 432 s
   bfc_top: eco done in 877 s
   bfc_top: views done in 141 s

Tile
====

.. code-block:: text

   figures: ... cell_area_um2=5.201e+05 wire_length_um=1.2951e+06 power_mw=16.471 period_ns=7.2727
            setup_slack_ns=0.10677 hold_slack_ns=0.088141 timed_endpoints=15898 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bfc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top
===

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
   FAIL  slack        35 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  record       16 of 17 items passed
         fail setup_slack_ns: -0.74855, recorded as 0.036735 (within 0.145)
   figures: ... cell_area_um2=8.1073e+05 wire_length_um=3.2218e+06 power_mw=133.22 period_ns=7.2727
            setup_slack_ns=-0.74855 hold_slack_ns=0.032762 timed_endpoints=27784 exceptions=18 excepted_endpoints=352
   SIGNOFF FAIL bfc_top (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

The clocks check passes: the leaf-buffer move and the balance leave no clock
pin over 150 ps at the typical corner. Setup misses by 0.749 ns at five
endpoints (TNS -1.361 ns), all from ingest registers to another SRAM's data
inputs, worst ``u_ingest.g_sram[3].data_q[33]`` to ``u_ingest.u_sram3``
``A_DIN[43]``, and the SRAM outputs that feed those registers are over their
capacitance limit (``A_DOUT[33]`` 179.4 fF and ``A_DOUT[46]`` 66.97 fF against
64 fF). Those paths had met by 0.038 ns in 6_4_trim, the ECO's input. The
ECO's setup repair had sized ``data_q[33]``, ``data_q[46]`` (``g_sram[3]``) and
``data_q[45]`` (``g_sram[2]``) up from ``sg13g2_sdfrbpq_1`` to
``sg13g2_sdfrbpq_2``, and legalization, with no room beside them, moved them
338.8, 229.1 and 219.8 um (read from the ECO log of run release-9, which
repeats release-8's ECO up to that point); their driver buffers stayed where
they had been put, so each register drove a long wire and loaded its SRAM
output with it. Release-9 changes the ECO for this.

Own checks (release-8)
======================

.. code-block:: text

   compute clock insertion   all sinks 4.255 to 4.857 ns, skew 0.602 ns; port registers 4.588 to 4.731 ns   PASS
   flat timing func slow     setup -0.749 ns (data_q[33] -> u_sram3 A_DIN[43])                              FAIL
   flat timing func fast, shift slow, shift fast                                                             PASS
   spine net length          34 of 1,328 connections over 1.3 (worst 2.695, u_tile1/pbeam_data[85])         FAIL
   floorplan, reset X check, scan flush, SRAM reset query, weight SRAM reset query (synthesized
   and placed top), tile abstract                                                                            PASS

``make signoff`` ended with exit 1.
