========================================================
top-route-29: the ECO's balance trimmed on its extraction
========================================================

Commit 4ebe73c, its ECO stages run by hand at 6 threads on run top-route-28's
``6_2_balance`` (the first pass of the balance, routed and extracted):
``flow/eco_clock.tcl`` with ``BALANCE_IN=6_2_balance BALANCE_OUT=6_3_trim
BALANCE_ADD=0``, ``flow/finish.tcl`` (6_4_trim), ``flow/eco.tcl`` and
``flow/finish.tcl`` (7_final). 47 minutes beside release-5's tile.

Why
===

In run top-route-28 the flagger group gate of ``g_group[3]`` lacked about
0.2 ns, and the balance's two stages in front of it took 0.79 ns once routed:
legalization put them 76 and 60 um from the tap, since the rows there were
full, and the balance measures its stages before their nets have parasitics.
The group's flops came out at 5.193 ns, over the 5.1 ns cap, and the skew at
0.994 ns.

Change
======

A second pass of the balance reads the first pass's extraction and only takes
stages out or swaps them for faster ones, limited by the setup slack of the
paths that the branch's sinks take; it is routed and extracted in its turn
before the repairs.

Result
======

.. code-block:: text

   eco_trim    Extracted tree: 5663 flops at 4.195 to 5.193 ns, mean 4.702 ns
               Clock balance: branch target 4.664 ns
               Clock balance: 49 stages removed, swapped or added
                 clk_tap_95 (g_group[3])   0.521 ns off, 0.509 ns moved
                 39 other branches 0.10 to 0.33 ns late after the first pass
   6_4_trim    setup slow wns -0.100 ns, hold slow -0.107 ns, fast -0.058 ns
   eco         Driver buffers: 11
               Hold cells: 156 at load pins to a margin of 0.05 ns, 0 endpoints left
               Nets routed again: 359
   7_final     setup slow wns +0.037 ns  tns 0
               hold  slow wns +0.079 ns, fast wns +0.046 ns
               electrical report: no violations

Own checks on these outputs, run by hand with the 7_final netlist and
parasitics:

.. code-block:: text

   flat timing func slow   setup +0.037 ns (u_ingest.first -> u_sram5 A_DIN[12]), hold +0.079 ns   PASS
   flat timing func fast   setup +2.617 ns, hold +0.046 ns                                           PASS
   clock insertion         all sinks 4.198 to 4.865 ns, skew 0.667 ns                               cap and skew pass
                           port registers 4.336 to 4.760 ns (window 4.4 to 5.1 ns)                  FAIL
   net length              45 of 1,328 spine connections over 1.3 (worst 2.68, a return
                           connection through one hold cell)                                         FAIL

The 45 misses, listed in full by a scratch copy of ``scripts/net_length.tcl``
that prints every miss rather than the worst 20 (the copy is not in the
repository): 21 return connections through one hold cell at the beam sum's
early return registers, 20 feed connections with no cell that the router took
round, and four others (``u_weight_store.weight_valid[2]``,
``u_feed.valid_copy[0]`` and two weight-data connections).

The trim took out the overshoot: the latest flop is at 4.865 ns and the skew
is 0.667 ns, and setup and hold still meet. Of the 187 branches that the
first pass delayed, 48 came out more than 0.1 ns past the target, 0.03 to
0.46 ns later than the first pass had measured (median 0.11 ns; the logs of
both passes, compared branch by branch, with the target's move from 4.696 to
4.664 ns taken out); the other 139 were within 0.1 ns of it.

The port-register window still fails by 0.064 ns, on the corner turn's row
registers (``u_corner_turn.row[1..5]``) at 4.336 ns. They share one branch
buffer (``clk_branch_29``) with ``u_stream_rx.set_number[6]``, whose paths
into the flagger's read flags had 0.069 ns of setup slack on 6_final, so the
balance's limit kept the whole branch where the route stage left it. Ways
out, not run: put the flops that limit a branch on a twin buffer of their own
so that the rest can move, or open setup room on their paths by sizing before
the balance. The set-word registers (4.198 ns) are held early the same way,
by their paths into the ingest's squared-power registers.

What was not run: the sign-off's other checks; a sign-off slack run
(``signoff run --only slack``) on these outputs is recorded below if it
finished.
