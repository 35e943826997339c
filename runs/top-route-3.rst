==============================================
top-route-3: top to GDS, ECO and sign-off
==============================================

The top was built from synthesis to GDS on the tile of tile-route-3 (commit
948718d), with the wider field of top-route-2. The ECO stage and the 7_final
finish were added in commit a12dee2 and run on the routed database.

.. code-block:: text

   Top: die 2776.32 x 2135.70 um (1.300:1), field 939.84 um, tiles 883.20 x 884.52 um, spine 336.42 um
   placement (estimate): setup +0.110 ns; clock tree: setup -0.087 ns, hold +0.042 ns
   Final congestion report: total overflow 0; field channels at most 60% (band and gap)
   Timing at global route              setup -2.475 ns, hold -0.420 ns
   Timing after repair at global route setup -0.573 ns, hold -0.131 ns
   detailed route: 0 violations; 25 antenna nets, 4 after the first repair round
   6_final (extracted)                 setup slow -2.758 ns (tns -116.2), hold fast -0.063 ns

The worst paths after routing were long nets in the field with weak drivers:
``u_flagger.flight_input[1]`` fans out through ``sg13g2_buf_2`` stages whose
nets carry 0.27 to 0.38 pF of wire, and a 2-pin net from a flagger field select
to its operand register carries 0.23 pF (about 1.2 mm). Slews reached 3.6 ns.
The repair at global route had seen these nets at -2.475 ns and left -0.573 ns,
so the global-route estimate of the repaired nets was about 2 ns optimistic.
The tile, by contrast, came out better after extraction than at global route.

The ECO stage (``flow/eco.tcl``) read the extracted parasitics of both corners,
repaired slew, setup and hold, removed the wires of the 2,665 nets whose pins
changed and routed them again, then repaired antennas twice.

.. list-table::
   :header-rows: 1

   * - figure
     - 6_final
     - 7_final (after the ECO)
   * - setup WNS / TNS, slow (ns)
     - -2.758 / -116.2
     - -1.342 / -9.27 (22 endpoints)
   * - hold WNS slow / fast (ns)
     - -0.042 / -0.063
     - +0.057 / +0.019
   * - compute clock, slow: flops / SRAMs / tile pins (ns)
     - 4.089 to 4.951 / 4.00 to 4.50 / 3.33 to 3.45
     - 4.087 to 4.971 / 4.03 to 4.51 / 3.33 to 3.45

The repair inside the ECO could not buffer (``RSZ-0075 makeBufferedNet failed``),
because the nets that it changes have no parasitics until they are extracted
again; it sized 115 cells and swapped pins on 97. The remaining misses start at
``u_corner_turn.set_word`` and end at the ingest's power registers, and the
SRAM address and enable pins see slews of up to 2.15 ns against 0.6 ns.

What follows: the repair at global route has to see what extraction sees. A
second ECO round, or the repair at global route run again after the
incremental route, is the next step; the field's long nets (flagger selects,
corner-turn set word to the ingest) also need registers or stronger drivers
placed in the band.

The sign-off run on 7_final (``signoff run signoff/bfc_top.toml --record``,
65 minutes at 5 jobs, most of it in DRC) passed 24 checks, LVS, equivalence,
RTL comparison, crossings, mutants (93% and 95%), coverage, power (129.4 mW)
and IR drop (0.768%) among them, and failed:

.. code-block:: text

   slack       setup/func/slow -1.3421 ns, 22 of 13293 endpoints
   electrical  slew 168 pins over at slow (SRAM address and enable pins, up to 2.15 ns);
               capacitance 13 pins; fanout 5 gated clock roots with 16 loads
   antenna     u_ingest.address[11] on Metal3, ratio 310.91
   drc         1 of M2.b (Metal2 space 0.21 um) at (2283.36, 1164.91)
   gatesim     every run from seed 1: the tile's sample_interval assertion at 4 ns, during reset
   levels      the tile's own run (tile-route-3) says FAIL

The project's own checks on the same data: flat timing fails func at slow
(-1.342 ns) and passes the other three; the flat insertion reaches 4.971 ns at
most but spreads 0.944 ns; 231 of 1,328 spine connections exceed 1.3 times their
Manhattan length; the tile abstract, scan flush, SRAM-pin reset query,
four-state reset simulation and floorplan check pass.
