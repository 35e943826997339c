==========================================================================
top-route-13: the current flow with the frozen RTL
==========================================================================

top-route-13 separates the two changes behind the stalls of top-route-10 to
top-route-12: the ingest's sample-word copies in the RTL, and the session's
flow for the top (tree stage, clock balance at global route, repair margins,
spine alignment, port diodes). It builds the top from synthesis with the frozen
RTL of commit d45628a and the flow of commit d55d9f5, which together are the
commit that withdraws the copies.

.. code-block:: text

   synth        27,423 cells without buffers and ties, 5,758 flops
   route_clock  Extracted tree: 5663 flops at 4.586 to 5.420 ns, mean 4.851 ns
                Clock balance: branch target 4.800 ns
   route        Timing at global route: worst slack max -2.816, min -0.160, tns max -257.299
                repair at global route: -0.479 ns on 5 endpoints, u_ingest.g_sram[7] power_squared_q[6]; 43 hold buffers
                second global route: no congestion warning
                antennas: 179, then 13, then 2 violations; 0 after the third round
                field channels: worst the gap beside u_weight_store.u_sram, 125 of 206 tracks (61%)

With the frozen RTL the second global route after the repair finishes without
overflow, and the antenna repair's incremental routes finish in seconds, where
with the copies they ran for over 40 minutes. The copies are therefore what
took the field over its capacity: each of their 128 input wires runs up or down
the column to its SRAM. They were withdrawn.

The setup at global route is no better than with the copies (-2.816 ns before
the repair), so the session's tree stage, not the RTL, moved the global-route
timing from the -0.357 ns of top-route-8. The repair at global route brings it
to -0.479 ns on five endpoints, the same path as in top-route-8.
