=====================================================================
top-route-32: the clock leaf buffers that lie far from their flops
=====================================================================

Release-6's routed top (7_final of commit 6e7583f), edited at 8 threads by
the script beside this record (``runs/top-route-32.tcl``, try 2; try 1 put a
twin buffer in place of the move), which is not part of the flow: every flop whose clock
pin has over 0.15 ns of slew at the slow corner is found, and the leaf buffer
that drives it is changed; the changed nets are routed again
(``global_route -start_incremental`` / ``-end_incremental``,
``detailed_route``), then ``flow/finish.tcl`` writes 7_2_split with its
parasitics. Two tries, the first stopped after its finish.

Why
===

Release-6 fails the clocks check at the typical corner: 154.25 ps against
150 ps at 4 of 5,758 clock pins. At the typical corner only twelve clock pins
have over 0.081 ns of slew, all of them the multiplicand registers of the
flagger engine 2 (0.128 to 0.154 ns; 0.165 to 0.196 ns at the slow corner,
where the next pin has 0.129 ns). The threshold of 0.15 ns at the slow corner
takes those twelve alone. Their three leaf buffers
(``clkbuf_3_5_0``, ``_3_6_0`` and ``_3_7_0`` of ``operand_clk``) stand at
y = 423 um with the rest of the operand gate's tree, beside the operand
registers, while the twelve registers are at y = 664 to 671 um: each leaf net
runs 240 um.

Result
======

.. code-block:: text

   try 1: a twin of each leaf buffer at the centroid of the two loads farthest from it
          (the other two stay on the buffer)
          7_2_split  setup slow +0.020 ns, hold slow +0.079 ns, fast +0.046 ns
          clock slew at the typical corner, worst 0.175 ns (multiplicand[7])         worse
   try 2: each leaf buffer moved to the centroid of its four loads
          clkbuf_3_7_0 ... moves from 395.0 423.4 to 392.8 667.2 beside its 4 loads
          clkbuf_3_6_0 ... moves from 355.2 423.4 to 461.2 667.2 beside its 4 loads
          clkbuf_3_5_0 ... moves from 431.0 423.4 to 394.0 668.2 beside its 4 loads
          7_2_split  setup slow +0.022 ns, hold slow +0.079 ns, fast +0.046 ns
          clock slew at the typical corner, worst 0.080 ns (no multiplicand register among the worst)

The twin of try 1 left the two loads that stayed as far from their buffer as
before, and the twin's own input wire was as long: the slew rose. In try 2
the long wire is the leaf buffer's input, driven by the gate's
``sg13g2_buf_16`` root, and the worst clock slew at the typical corner falls
to 0.080 ns. Setup falls from +0.037 to +0.022 ns.

``signoff run signoff/bfc_top.toml -D stage=7_2_split --only clocks,slack,electrical`` on try 2:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=7.2727 setup_slack_ns=0.022061 hold_slack_ns=0.045582

What was not run: the sign-off's other checks (DRC, LVS and antenna among
them) and the own checks on 7_2_split.
The fix belongs in the flow, not in a run's script: the tree stage, or the
ECO as a scripted stage, should place each leaf buffer by its own loads. No
commit has it yet.
