=====================================================================
top-route-10: sample words at the ingest, stopped at global route
=====================================================================

top-route-10 is the first run of the ingest's own sample-word copies (commit
63ea317, on the tile of tile-route-5, rebuilt unchanged). The tree stage also
moved every clock gate beside the root of its subtree, gave every branch a
buffer of its own and 0.25 ns of delay that the ECO can take out, and split the
gated roots to eight loads. Spine registers were moved in line with their tile
pins at placement, after the hold repair of the tree stage and again at global
route.

.. code-block:: text

   place   setup +0.069 ns (ideal clocks), power_squared of ingest SRAM 0 the worst
   cts     Clock gates moved beside their subtrees: 101
           Branch balance, round 2: 0 of 226 branches delayed, flops 2.991 to 3.310 ns
           setup -0.184 ns, hold +0.027 ns
   route   Timing at global route: worst slack max -2.686, min -0.970, tns max -353.661
           field channels: band beside u_ingest.u_sram3 62%, gap beside u_weight_store.u_sram 67%
           after the repair at global route: -0.419 ns on 7 endpoints
           Spine connections: 869 cells moved in line with their tile pins
           legalized HPWL 3310546.9 u, delta HPWL 4 %

The worst path at global route ran from ``u_ingest.g_sram[5].sample_word`` to
the squared-power register of the same SRAM, a path that is now local. It
missed by 2.6 ns for two reasons, read from ``report_checks -format
full_clock_expanded`` on the same 4_cts after a global route of its own:

- The launching branch (the word gate of SRAM 5) arrived at 5.92 ns and the
  capturing one (free flops) at 5.13 ns. The tree stage had balanced them on
  Metal4's wire figures, but the global routes of the tree's long wires across
  the field (``clkbuf_2_0_1_clk``, ``delaybuf_38_clk`` and ``delaybuf_40_clk``,
  0.45 to 0.48 ns each) are slower on one side.
- Two nets of the data path were long (0.163 pF on the sample-word output,
  0.151 pF on an ``sg13g2_nand2_1``), with the sample word placed between the
  input register and its loads.

The alignment of the spine connections at global route moved 869 cells after
the repair there, and legalization then moved many of their neighbours
(150,246 um in all, up to 192 um). The incremental global route that followed
ran on one thread for over 25 minutes, and the run was stopped.

What followed (commit after 63ea317):

- The top's branches and its SRAM and tile clock pins are balanced again on the
  global routes, before the repair there, with the code of the ECO's balance.
- The spine connections are aligned at placement and after the tree stage's
  hold repair only.
- A trial that also placed each sample word among its loads and moved every
  clock gate among its registers before the tree (scratch build, not a run of
  the flow) failed global route with congestion (``GRT-0116``) and -4.6 ns on
  the corner turn's bus register, so neither change was kept.

Nothing of this run was signed off.
