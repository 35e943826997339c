=====================================================================
top-route-30: twin buffers for the flops that hold a branch back
=====================================================================

Commit 6e7583f with ``flow/clock_balance.tcl`` changed by hand and not
committed, its first ECO pass (``flow/eco_clock.tcl``, then
``flow/finish.tcl`` as 6_2_balance) run at 6 threads on the routed top of run
top-route-26. Stopped after that pass.

Why
===

In run top-route-29 the port registers started at 4.336 ns, under their
4.4 ns window: the corner turn's row registers share ``clk_branch_29`` with
``u_stream_rx.set_number[6]``, whose paths had 0.069 ns of setup slack, and
the balance's setup limit kept the whole branch early.

Change
======

In the first pass, where an early branch of free flops is held back by a few
of its flops (their own launch limit short of the move by more than 0.1 ns,
and no more than half the branch), those flops move to a twin of the branch
buffer on the same input net, and the rest of the branch is balanced.

Result
======

.. code-block:: text

   eco_clock   clk_branch_21_twin takes 1 flops of clk_branch_21: u_ingest.first$_DFF_P_
               clk_branch_29_twin takes 1 flops of clk_branch_29: u_stream_rx.set_number[6]$_DFFE_PN0P_
               clk_branch_31_twin takes 2 flops of clk_branch_31: u_corner_turn.select[0]$_DFFE_PP_,
                 u_flagger.flight_input[1]$_DFFE_PN0P_
               clk_branch_106_twin takes 1 flops of clk_branch_106: u_stream_rx.set_number[7]$_DFFE_PN0P_
   6_2_balance clock insertion (scripts/clock_insertion.tcl on 6_2_balance):
               port registers 4.293 to 4.875 ns, earliest u_stream_rx.set_number[6] (4.293 ns),
               u_stream_rx.set_number[7] (4.305 ns), u_corner_turn.select[0] (4.380 ns)   FAIL

The row registers moved, but the flops that held their branches back are port
registers themselves, and on a twin that drives one flop they came out earlier
still (4.293 ns). The change is not kept, and the run was stopped before the
trim and the repairs. What was not run: the trim pass, the ECO's repairs, the
sign-off and the other own checks.
