=======================================================
top-route-4: first top of the frozen RTL, stopped early
=======================================================

top-route-4 built the top of the frozen RTL on the tile of tile-route-4, from
synthesis, in a build of its own (``make all`` at 8 threads). It was stopped at
landing after its first detailed route, so it has no antenna repair, ECO, GDS
of record or sign-off run.

The first attempt crashed in the route stage right after the repair at global
route:

.. code-block:: text

   Removing 17 chained repair buffers
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

The route stage no longer removes buffers once the design is globally routed
(commit 79f50bb), and the stage was run again by hand from the same clock-tree
database.

.. code-block:: text

   Top: die 2764.80 x 2126.88 um (1.300:1), field 939.84 um, tiles 877.44 x 876.96 um, spine 342.72 um
   clock tree (estimate)               setup +0.050 ns, hold -0.099 ns
   Timing at global route              setup -2.516 ns, hold -0.462 ns
   Timing after repair at global route setup -0.039 ns, hold -0.222 ns
   detailed route: 0 violations, 40 antenna nets (not repaired before the stop)
   extracted, after the first detailed route:
                                       setup slow -1.428 ns (tns -48.8), hold fast -0.201 ns

The worst path runs from ``u_corner_turn.select[0]`` to
``u_corner_turn.bus_data[51]``, the corner turn's choice between its north and
south SRAM pairs across the field. The estimate at global route was again about
1.4 ns optimistic against extraction, as in top-route-2 and top-route-3.

The gap beside the tiles is over its budget in this run: 118 nets (64%) at the
north corner-turn SRAM and 122 (66%) at the weight SRAM, against 110 (60%) in
top-route-3. The band stays within 60%.
