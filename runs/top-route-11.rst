=============================================================================
top-route-11: clock balance at global route, stopped in the incremental route
=============================================================================

top-route-11 ran the flow of commit 89d9c3c from the tree stage of
top-route-10 (its inputs had not changed) with the new stage ``route_clock``:
a global route of its own, the routes read back as parasitics, and the top's
branches and its SRAM and tile clock pins balanced on them before the route
stage starts again. A first version of that balance inside the route stage
stopped the repair that followed with ``[ERROR EST-0104] inconsistent
parasitics state``, which is why it became a stage of its own.

.. code-block:: text

   route_clock  Extracted tree: 5791 flops at 4.534 to 5.765 ns, mean 4.881 ns
                Clock balance: branch target 4.800 ns
                Clock balance: 200 stages removed, swapped or added, 0 branches off target without a buffer of their own
   route        Timing at global route: worst slack max -2.691, min -0.362, tns max -285.078
                repair at global route: -0.427 ns on 4 endpoints, u_ingest.g_sram[0] power_squared_q[6]
                legalized HPWL 3317768.0 u, delta HPWL 4 %, max displacement 186.0 u

On the global routes the register tree spread by 1.23 ns before the balance,
and every branch now had a buffer that the balance could use. The balance did
not move the worst path at global route (-2.686 ns before, -2.691 ns after),
which is set by the long nets of its data path rather than by the clock. The
repair at global route brought it to -0.427 ns on four endpoints, as in
top-route-10.

Legalization after that repair moved cells by up to 186 um and the wire length
by 4%, and the incremental global route of the moved nets then ran on one
thread (105% CPU) for over 40 minutes without output. The run was stopped.
From commit 415e0ef the top is routed globally again as a whole after the
repair (about a minute on eight threads); the tile keeps the incremental
route, under which it was signed off.

Nothing of this run was signed off.
