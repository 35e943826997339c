===================================================================
top-route-31: the trim pass may delay port registers under 4.45 ns
===================================================================

Commit 6e7583f with ``flow/clock_balance.tcl`` and ``flow/eco_clock.tcl`` as
committed after it (the port-register floor of the trim pass), run by hand
at 6 threads on run top-route-28's ``6_2_balance`` (the balance's first pass,
routed and extracted): the trim pass (``BALANCE_ADD=0``, 6_3_trim),
``flow/finish.tcl`` (6_4_trim), ``flow/eco.tcl`` and ``flow/finish.tcl``
(7_final). 43 minutes beside release-6's tile and top. A first start stopped
at once in the trim pass on a name taken by the first pass
(``clk_balance_delay_N_out``, invalid command name "NULL" from
``odb::dbNet_create``); the trim pass's stages now have names of their own.

Why
===

In run top-route-29 the port registers started at 4.336 ns, under their
4.4 ns window. Their branches had no setup slack to give at the first pass
(``u_stream_rx.set_number[6]`` into the flagger's read flags, 0.069 ns on
6_final), but on the first pass's extraction the same register has 0.542 ns,
since the first pass moved the flagger registers that take its paths. A twin
buffer for the limiting flops (run top-route-30) does not help, since they
are port registers themselves.

Change
======

In the trim pass, a branch that holds a port register (the first register
after each ``s_axis_*`` input, the last before each ``m_axis_beam_*``
output, found as the check finds them) under 4.45 ns may still gain stages,
within its setup limits.

Result
======

.. code-block:: text

   eco_trim    Extracted tree: 5663 flops at 4.195 to 5.193 ns, mean 4.702 ns
               Clock balance: branch target 4.664 ns
               Clock balance: 2 branches with port registers under 4.45 ns may gain stages
               clk_branch_29   -0.329 ns off, -0.319 ns moved (the other held by its setup limit)
               Clock balance: 51 stages removed, swapped or added
   6_4_trim    clock insertion: port registers 4.427 to 4.755 ns                     PASS
   eco         Driver buffers: 14
               Hold cells: 155 at load pins to a margin of 0.05 ns, 0 endpoints left
               Nets routed again: 361
   7_final     setup slow wns +0.040 ns, hold slow +0.078 ns, fast +0.026 ns
               electrical report: no violations

Checks on these outputs:

.. code-block:: text

   signoff run --only slack  setup +0.040 ns, hold +0.026 ns, 36 of 36 items        PASS
   flat timing func slow     setup +0.040 ns (u_ingest.first -> u_sram5 A_DIN[12]),
                             hold +0.078 ns                                          PASS
   flat timing func fast     setup +2.632 ns, hold +0.026 ns                         PASS
   flat timing shift slow    setup +6.277 ns, hold +0.078 ns                         PASS
   flat timing shift fast    setup +6.968 ns, hold +0.026 ns                         PASS
   clock insertion           all sinks 4.196 to 4.866 ns, skew 0.670 ns;
                             port registers 4.423 to 4.760 ns                        PASS
   net length                45 of 1,328 over 1.3 (21 return through a hold cell,
                             20 feed taken round, 4 others; worst 2.68)              FAIL

Every check that was run passes except the spine net length. The fast-corner
hold is 0.020 ns lower than in top-route-29 (+0.026 against +0.046 ns, at a
corner-turn SRAM's data pin), still above zero. The change is kept (committed
after release-6 had started from 6e7583f, so release-6 does not have it).

What was not run: the sign-off's other checks, the scan flush and the
hand-off views on these outputs.
