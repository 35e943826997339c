===============================================================================
top-route-12: the top routed globally again after its repair, stalled in antennas
===============================================================================

top-route-12 ran the route stage of commit d55d9f5 on the 5_0_clock database of
top-route-11 (the stages before it had not changed). After the repair at global
route, legalization is followed by a global route of the whole level, with 20
congestion iterations and congestion allowed, in place of the incremental route
that ran on one thread in top-route-10 and top-route-11.

.. code-block:: text

   Timing at global route: worst slack max -2.691, min -0.362, tns max -285.078
   repair at global route: -0.427 ns on 4 endpoints; 433 hold buffers
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0012] Found 220 antenna violations.
   [INFO GRT-0302] Inserted 222 jumpers for 155 nets.
   [INFO GRT-0015] Inserted 123 diodes.

The second global route left overflow in routing cells with no horizontal
capacity over ``u_corner_turn.u_sram_n1`` (around x = 770 to 865 um, y = 1,447
to 1,612 um), on nets of the register tree (``clknet_leaf_16_clk_regs``,
``clknet_2_1_1_clk``, ``clknet_2_1_2_clk_regs``) and of the logic around the
corner turn (``5_global_route_congestion_repair.rpt``, 6,604 lines). The first
global route of the same level had none. ``repair_antennas`` then routed its
changed nets again, and a stack trace of the process showed it in
``GlobalRouter::repairAntennas``, ``updateDirtyRoutes`` and
``FastRouteCore::mazeRouteMSMD``, on one thread, with no output from 18:00 on.

The cause of the overflow is not settled. The field received more cells in this
session's flow than in that of top-route-8: the ingest's sample-word copies and
their 128 input wires, a buffer and a delay stage in front of every branch of
the tree, and repair margins of 20% at placement and 30% at global route. Each
of these is a candidate, and no run has separated them.

Nothing of this run was signed off.
