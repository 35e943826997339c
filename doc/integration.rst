===========================
gudja-bfc integration notes
===========================

``bfc_top`` is one hard macro of 2,764.80 x 2,126.88 um on IHP SG13G2. Samples
and the compute clock enter on its west edge. Beams and visibilities leave on
its east edge, where the fabric clock enters. It holds 13 SRAMs and four
instances of the partition ``bfc_tile``. Ports, stream formats and reset
behaviour are defined in the gudja-bfc interface document, and the internal
schedules in the gudja-bfc core specification.

Every figure names the run that made it. The views described here are those of
release 1.0, run release-1: one ``make signoff`` from a clean checkout of
commit 7b93add, moved to commit c8a4416 before its ECO stage, so that they are
the views of commit c8a4416. The block is not signed off. The tile passes its
sign-off with the release bars, and the top misses setup by 0.658 ns on six
internal endpoints, and the flat compute-clock skew by 0.054 ns (README,
Targets and results).

.. contents::
   :local:
   :depth: 1

Outline and placement
=====================

The abstract is ``CLASS BLOCK`` with ``SIZE 2764.8 BY 2126.88`` and its origin
at the lower-left corner. The block was built and checked in R0, with the
SRAM column in the west field and the four tiles in two rows to the east. MX,
MY and R180 keep every layer in its preferred direction (TopMetal1 vertical,
Metal3 horizontal), and MY swaps the two pin edges. A rotation by 90 degrees
cannot be used, because the supply straps and the pins would then run against
the kit's preferred directions.

Pins
----

Every signal pin is a 0.24 x 1.0 um rectangle on Metal3 that touches the die
edge. Both edges use only the span of the spine between the tile rows, from
y = 902.9 to 1,223.9 um, at a pitch of 2.1 to 6.3 um.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - group, south to north
     - edge
     - y (um, pin centre)
   * - ``s_axis_tdata[127:64]``
     - W
     - 903.0 to 1,037.0
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - W
     - 1,041.2 to 1,045.4
   * - ``scan_in[5:0]``
     - W
     - 1,049.6 to 1,060.1
   * - ``scan_en``, ``test_mode``, ``clk``, ``rst_n``
     - W
     - 1,064.7 to 1,071.0
   * - ``scan_out[5:0]``
     - W
     - 1,073.1 to 1,083.6
   * - ``s_axis_tdata[63:0]``
     - W
     - 1,089.9 to 1,223.9
   * - ``m_axis_vis_tdata[63:0]``
     - E
     - 903.4 to 1,078.6
   * - ``m_axis_vis_tvalid``, ``m_axis_vis_tlast``, ``m_axis_vis_tuser[5:0]``,
       ``m_axis_vis_tready``
     - E
     - 1,084.4 to 1,106.7
   * - ``scan_in_fabric``, ``fabric_clk``, ``fabric_rst_n``, ``scan_out_fabric``
     - E
     - 1,112.2 to 1,120.6
   * - ``m_axis_beam_tdata[31:0]``
     - E
     - 1,126.0 to 1,212.1
   * - ``m_axis_beam_tvalid``, ``m_axis_beam_tlast``, ``m_axis_beam_tuser``
     - E
     - 1,218.0 to 1,223.5

Layers and keep-outs
--------------------

The abstract is written with every layer that the block uses blocked over its
whole area. The obstruction on Metal1 to TopMetal1 spans the full width from
y = 6.93 to 2,117.43 um, so a strip of 6.93 um along the south edge and 9.45 um
along the north edge carries no obstruction.

==========  ===================================================  ==================================
layer       inside the block                                     left to the chip
==========  ===================================================  ==================================
Metal1-4    cells, rails, signal routing                         nothing over the block
Metal5      signal routing (the spine's buses), supply straps    nothing over the block
            over the SRAMs, the tiles' supply straps
TopMetal1   the supply straps, which are the block's supply      vias down from TopMetal2 onto
            pins                                                 the straps, no routing
TopMetal2   no shapes                                            all of it
==========  ===================================================  ==================================

The specification sets no halo around the block, so the chip's own placement
rules apply at its edge. The GDS carries no metal fill, since the flow inserts
filler cells only, and the block's sign-off does not check density. Fill and
density are therefore the chip's.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS`` inside
the block.

Both supply pins are TopMetal1 straps, 2.2 um wide, that run north-south from
y = 7.34 to 2,117.02 um at a pitch of 75.6 um per net. The first ``VSS`` strap
is centred at x = 21.28 um and the first ``VDD`` strap at x = 59.08 um. There
are 37 ``VSS`` shapes and 44 ``VDD`` shapes: 36 full straps and an extra strap
at x = 920.48 um, in the gap between the SRAM column and the tiles, cut into
eight pieces. The chip connects its grid by TopVia2 from TopMetal2 wherever
its straps cross these.

Inside, each TopMetal1 strap reaches the cells through stacked vias on every
Metal1 rail that it crosses. Over the SRAMs, Metal5 straps at a 15.12 um pitch
join TopMetal1 to the macros' own Metal4 supply straps. Over the tiles, the
TopMetal1 straps land on the tile's Metal5 straps, which are the tile's supply
pins.

Static drop
-----------

The specification gives each level 1.5% of static drop, so that the two levels
together stay within 3% per rail. The drop is computed from ideal supplies on
every TopMetal1 pin shape, so the chip's own grid loss up to those shapes comes
on top of it.

=======================  ==========================================  ======================
figure                   measured                                    run
=======================  ==========================================  ======================
top level, worst rail    0.30% (VSS 3.61 mV, VDD 0.17%, 2.08 mV)     release-1
tile, worst rail         0.261% (3.13 mV)                            release-1
both levels              0.56%                                       sum of the two
=======================  ==========================================  ======================

The top-level analysis counts each tile as one instance of 16.47 mW, the power
of its own run. It does not see the current distribution inside the tile.

Workload power
--------------

The workload power is 133.4 mW (run release-1), with the four tiles at
16.5 mW each (the tile of the same run). It is computed at the typical corner in mode
``func`` with ``clk`` at 137.5 MHz and ``fabric_clk`` at 100 MHz, from the
activity of the testbench's sustained workload at one sample set every four
cycles. That activity comes from a simulation without cell delays, so glitch
power is left out.

Clocks
======

==============  ===============  ===============  ======================================
clock           mode ``func``    mode ``shift``   relation
==============  ===============  ===============  ======================================
``clk``         7.2727 ns        40 ns            compute, 137.5 MHz in ``func``
``fabric_clk``  10 ns            40 ns            asynchronous to ``clk`` in both modes
==============  ===============  ===============  ======================================

The SDC gives ``clk`` an uncertainty of 0.22 ns for setup and ``fabric_clk``
0.30 ns, and both 0.05 ns for hold. In ``shift`` the same two ports carry the
shift clocks under their functional names. Every clock gate is a
``sg13g2_slgcp_1`` with its test enable on ``scan_en``.

Compute clock
-------------

The block's own tree takes ``clk`` from its pin to every flop, SRAM and tile
clock pin, and the port budgets are measured against the mean arrival at the
block's registers. The chip must therefore clock its flops on ``s_axis_*`` and
``m_axis_beam_*`` as if they were the block's port registers: between 4.4 and
5.1 ns after the block's ``clk`` pin at the slow corner, the window in which the
block places its own port registers. The block in turn keeps every sink at most
5.1 ns after the pin.

A chip flop clocked earlier than the window breaks hold against the block's
inputs and outputs. The Liberty's hold arcs on ``s_axis_*`` reach 3.57 ns at
the slow corner for this reason.

================================================  ==================  ===================================
figure, slow corner                               measured            run
================================================  ==================  ===================================
insertion, every flop and SRAM, flat              4.267 to 5.022 ns   release-1
port registers, flat                              4.553 to 4.797 ns   release-1
skew, flat (0.7 ns at most)                       0.754 ns            release-1
skew of the top's flops, SRAMs, each tile         0.580, 0.434,       release-1
                                                  0.246 ns
top flops                                         4.442 to 5.022 ns,  release-1
                                                  mean 4.697 ns
SRAM clock pins                                   4.267 to 4.702 ns   release-1
tile clock pins                                   3.293 to 3.334 ns   release-1
tile's own insertion                              1.192 to 1.437 ns   release-1
================================================  ==================  ===================================

At the typical corner the top's flops see ``clk`` at 2.823 to 3.168 ns and at
the fast corner at 1.921 to 2.194 ns (run release-1). The skew misses its limit by 0.054 ns between the earliest SRAM
clock pin and the latest top flops. The port registers lie inside the window
that the chip must match, and every sink is under 5.1 ns.

Fabric clock
------------

``fabric_clk`` reaches 95 flops: the FIFO's read side with the output register,
and the synchronizers on that side. They see it at 0.611 to 0.650 ns after the pin at the slow
corner, mean 0.620 ns (run release-1). The specification sets no window for
it. The ``m_axis_vis_*`` budgets are against that mean, so the chip's flops on
this stream should see ``fabric_clk`` about 0.62 ns after the block's pin.

Ports and budgets
=================

Every budget is against the mean clock arrival at the block's registers of
that clock. The written SDC names the register clock pin that stands for the
mean: ``u_flagger.g_group[6].flags_q[12]$_DFF_PN0_/CLK`` for ``clk`` and
``u_fabric_rst_sync.meta$_DFF_PN0_/CLK`` for ``fabric_clk`` (run release-1). Every
input is driven by ``sg13g2_buf_4`` and every output loaded with 10 fF.

========================================  ==============  ======================  ======================
ports                                     clock           ``func``, max / min     ``shift``, max / min
========================================  ==============  ======================  ======================
``s_axis_*`` (in)                         ``clk``         2.9 / 0 ns              2.9 / 0 ns
``m_axis_beam_*`` (out)                   ``clk``         2.9 / 0 ns              2.9 / 0 ns
``m_axis_vis_*`` (out), ``tready`` (in)   ``fabric_clk``  4.5 / 0 ns              4.5 / 0 ns
``scan_in[5:0]``, ``scan_out[5:0]``       ``clk``         1.82 / 0 ns             10 / 0 ns
``scan_in_fabric``, ``scan_out_fabric``   ``fabric_clk``  2.5 / 0 ns              10 / 0 ns
``rst_n`` (in)                            ``clk``         7.2727 ns to its        as ``func``
                                                          synchronizer, no hold
``fabric_rst_n`` (in)                     ``fabric_clk``  10 ns to its            as ``func``
                                                          synchronizer, no hold
``scan_en``, ``test_mode`` (in)           none            0 (constant)            1 (constant)
========================================  ==============  ======================  ======================

The reset bounds ignore clock latency. ``scan_en`` and ``test_mode`` are held by
case analysis in each mode, so the constraints time no path from them.

Resets
======

Each domain has its own reset, active low. Both assert asynchronously and
release through ``bfc_reset_sync``, two flops on the domain's own clock. A reset
must stay low across at least two rising edges of its clock, since a shorter
pulse may reset part of the domain only. While ``test_mode`` is high both resets
are held inactive. The full outcome of each case is given in the gudja-bfc
interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - a reset of this domain alone
     - first cycles after release
   * - ``rst_n``
     - ``s_axis`` beats are dropped. Configuration, thresholds and bank select
       return to their reset values. ``m_axis_beam_tvalid`` falls at once. The
       visibility output register and the FIFO contents are kept and leave as
       usual. A block left open is closed by a cut beat, and the next block is
       marked *lost*. The weight SRAM keeps its contents.
     - The logic leaves reset at the second rising edge with ``rst_n`` high,
       and beats are taken from the third. A configuration beat there takes
       effect, and a set there may end the framing hunt. No beam set leaves
       before the second frame.
   * - ``fabric_rst_n``
     - ``m_axis_vis_tvalid`` falls at once and the beat in the output register
       is discarded. The FIFO is flushed, and blocks made during the reset are
       dropped. The compute domain and the beam stream go on.
     - ``m_axis_vis_tvalid`` stays low until the FIFO has a beat, and TREADY
       is ignored while it is low. Writes restart at the next block start,
       which carries *lost*.

Scan
====

Every flop is a scan flop except the 14 first stages of the synchronizers. The
chains are stitched by placement, and none mixes the two clock domains.

==========  =====================================  ==============  ===========  ======================
chain       ports                                  shift clock     flops        run
==========  =====================================  ==============  ===========  ======================
0 to 3      ``scan_in[k]`` through ``u_tileK`` to  ``clk``         3,809 each   release-1
            ``scan_out[k]``
4           ``scan_in[4]`` to ``scan_out[4]``,     ``clk``         2,828        release-1
            the top's compute flops, north half
5           ``scan_in[5]`` to ``scan_out[5]``,     ``clk``         2,828        release-1
            south half
fabric      ``scan_in_fabric`` to                  ``fabric_clk``  88           release-1
            ``scan_out_fabric``
==========  =====================================  ==============  ===========  ======================

Both shift clocks run at 25 MHz in mode ``shift``. ``scan_en`` high makes every
scan flop shift and opens every clock gate. ``test_mode`` high holds both resets
inactive. Shift is ``scan_en`` and ``test_mode`` both high, functional operation
both low. The constraints have no capture mode of their own. The project's scan
flush passes through every chain on the netlist of release-1.

Since the chains follow placement, test patterns must be generated on the
netlist that is handed off.

Hand-off files
==============

``make views`` copies the final views of both levels into the hand-off folder.
Both levels' files come from run release-1 (commit c8a4416): the top's from the
database after its ECO stage (``7_final``), and the tile's, delivered beside
them for flat analysis, from its final database (``6_final``), which is the
tile of run tile-route-5 rebuilt bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - file
     - contents
     - run, commit
   * - ``bfc_top.gds``
     - Layout of the whole block, with the tiles' layout and the kit's SRAM
       and standard-cell layouts merged in. The chip's stream-out must not add
       a second copy of those kit cells.
     - release-1, c8a4416
   * - ``bfc_top.lef``
     - Abstract with every used layer blocked over the block (``-bloat_occupied_layers``)
     - release-1, c8a4416
   * - ``bfc_top_slow.lib``, ``bfc_top_typ.lib``, ``bfc_top_fast.lib``
     - Timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C
     - release-1, c8a4416
   * - ``bfc_top.v``, ``bfc_top_power.v``
     - Netlist without and with supply pins. It instantiates ``bfc_tile`` four
       times and the kit's ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (8) and
       ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (5).
     - release-1, c8a4416
   * - ``bfc_top_slow.spef``, ``bfc_top_typ.spef``, ``bfc_top_fast.spef``
     - Parasitics of the top level per corner
     - release-1, c8a4416
   * - ``bfc_top_func.sdc``, ``bfc_top_shift.sdc``
     - Constraints of each mode as the timer read them on the routed block,
       with the port budgets tied to the reference pins named above. They
       need no project script.
     - release-1, c8a4416
   * - ``bfc_tile.*``
     - The same set for the tile
     - release-1, c8a4416

Timing models
=============

Each Liberty view is written by OpenSTA's ``write_timing_model`` from the routed
block, one corner per session. Each session reads that corner's parasitics of
the top level, the kit's standard-cell view, the kit's SRAM views of the
corner, and the tile's own model of the same corner (run release-1). The fast
session uses the SRAM views at 1.32 V and -55 C, because the kit's SRAM views
stop there, against -40 C for the standard cells. The views are written
without the ports' driving cell, which would otherwise be counted into every
arc.

The clock insertion is inside the arcs. The ``clk`` pin carries
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (4.267 and 5.022 ns
for a rising edge at the slow corner), clock to output on ``m_axis_beam_*`` is
5.53 to 5.92 ns at the smallest load, and the ``s_axis_*`` setup arcs are negative
(-3.49 to -1.62 ns) with hold arcs of 2.86 to 3.57 ns (slow view, run release-1). The chip must not add
the block's insertion a second time as a clock latency.

What the models leave out:

- Paths inside the block. The top's internal setup miss of -0.658 ns (run
  release-1) does not appear in any arc.
- Dependence on input slew. Setup and hold are scalar, and clock to output
  depends on the load only.
- The reset inputs' real constraint. ``rst_n`` and ``fabric_rst_n`` appear as
  plain setup arcs, while the block bounds them by a maximum delay with no
  hold check.
- Power, noise, recovery and removal arcs.

Some figures rest on estimates or on abstract models:

- The slow and fast parasitics are the nominal extraction with its
  capacitance scaled by 1.12 and 0.88, and resistance unscaled. Every slow
  and fast figure of the top, sign-off included, uses them.
- Inside the top's views and sign-off each tile is its own Liberty model.
  The flat timing with both levels' netlists and parasitics (run release-1)
  agrees: ``func`` at the slow corner misses only on the top's own paths
  above, and ``func`` at the fast corner and ``shift`` at both corners pass,
  with hold at +0.057 ns at the fast corner.
- Power is computed at the typical corner only, with each tile as the fixed
  16.47 mW of its own run.
- The static drop of the top treats each tile as one lumped load, as described
  above.

Antenna
=======

Neither the top's LEF nor the tile's carries antenna figures: there is no
``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` or partial ratio on any pin, because
OpenROAD's abstract writes none. The block protects its pins inside instead.

The route stage puts an ``sg13g2_antennanp`` diode (diffusion 2.0154 um2)
beside every input port, 145 in run release-1, so the chip's wire on an input
discharges into that diode whatever the wire inside. Every output is driven by
a buffer near its pin, whose drain diffusion is on the net. The block's own
antenna check passes on the inside part of every net (run release-1). The chip
therefore needs to check only its own wire on each pin, against one diode on
an input and one driver's diffusion on an output.

The tile's pins have no antenna figures either, so the top's antenna check
cannot see the gates behind a tile input. The flow therefore places a diode
beside every tile input pin and beside every gate that a tile output drives.
