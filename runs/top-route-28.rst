=====================================================================
top-route-28: the ECO's balance limited by setup, routed and extracted
=====================================================================

Commit 4a871bd, its ECO stages run by hand at 6 threads on the routed top of
run top-route-26 (commit 0860f6b, whose route stage is the same as 4a871bd's
except for the balance's log): ``flow/eco_clock.tcl`` (6_final to
6_1_balance), ``flow/finish.tcl`` (6_2_balance, extracted), ``flow/eco.tcl``
and ``flow/finish.tcl`` (7_final). 48 minutes beside release-4's tile and top
placement.

Why
===

In release-3 and run top-route-26 the ECO's balance put two stages (0.38 and
0.42 ns) in front of the ingest read gate of ``u_sram4``, whose read
register's paths into the SRAM's data pins had 0.04 and 0.06 ns of setup
slack, and they came out at -0.499 and -0.673 ns. In run top-route-26 a
flagger divisor gate that the balance delayed missed hold at the fast corner
by 0.052 ns after the ECO had repaired its paths to 0.15 ns: the balance's
edited clock nets had no parasitics in the session where hold was repaired.

Change
======

- The balance moves a branch, SRAM or tile clock pin later by no more than
  the setup slack of the paths that its sinks launch, and earlier by no more
  than that of the paths that they take, each less 0.2 ns.
- The balance is routed and extracted on its own (``6_2_balance``); the
  repairs then read parasitics for every clock net, and hold is repaired to
  0.05 ns everywhere.

Result
======

.. code-block:: text

   eco_clock   Extracted tree: 5663 flops at 4.185 to 4.813 ns, mean 4.495 ns
               Clock balance: branch target 4.696 ns
               Clock balance: 277 stages removed, swapped or added
               (clk_tap_135, the read gate of u_sram4, is not among the branches moved)
               Nets routed again: 464, detailed route 0 violations
   6_2_balance setup slow wns -0.095 ns (u_corner_turn.set_word[48] -> power_squared_q[7])
               hold slow wns -0.236 ns, fast -0.113 ns
   eco         Driver buffers: 11
               setup estimate +0.064 ns after sizing
               Hold cells: 253 at load pins to a margin of 0.05 ns, 0 endpoints left
               Nets routed again: 542 (5,714 in run top-route-26)
   7_final     setup slow wns +0.041 ns  tns 0
               hold  slow wns +0.077 ns, fast wns +0.045 ns
               electrical report: no violations

Own checks on these outputs (``scripts/flat_timing.tcl``,
``scripts/clock_insertion.tcl``, ``scripts/net_length.tcl``, run by hand with
the 7_final netlist and parasitics):

.. code-block:: text

   flat timing func slow   setup +0.041 ns (u_ingest.first -> u_sram5 A_DIN[12]), hold +0.077 ns   PASS
   flat timing func fast   setup +2.619 ns, hold +0.045 ns                                           PASS
   clock insertion         top flops 4.199 to 5.193 ns, all sinks skew 0.994 ns                      FAIL
                           late: u_flagger.g_group[3].flags_q[*] 5.193 ns (cap 5.1 ns)
                           early: u_corner_turn.set_word[73..78] 4.199 ns
                           port registers 4.340 to 4.873 ns (window 4.4 to 5.1 ns)
   net length              45 of 1,328 spine connections over 1.3 (214 in release-3, 46 in top-route-26)

Setup and hold meet at both corners for the first time at the top, and the
ECO's hold cells fall from 2,393 to 253. The clock insertion check fails: the
balance's two stages in front of the flagger group gate of ``g_group[3]``
(``clk_balance_delay_77``, ``sg13g2_dlygate4sd1_1``, and ``_77_1``,
``sg13g2_buf_4``) take 0.445 and 0.285 ns routed, 0.79 ns where the group
lacked about 0.2 ns, so its flops went from 4.660 to 5.453 ns at the latest
launch (5.193 ns mid-arrival in the check). A ``buf_4`` that takes 0.285 ns
drives a long wire: the balance measures its stages before their nets have
parasitics. The set-word registers stay early (4.199 ns against their 4.50 ns
target) because their paths into the squared-power registers have no setup
slack to give, and the corner turn's row registers (port registers, 4.340 ns)
likewise.

Next: a second pass of the balance on this extraction that only takes stages
out (run top-route-29).

What was not run: the sign-off and the other own checks; the outputs were
not streamed for DRC.
