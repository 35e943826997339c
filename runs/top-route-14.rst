==========================================================================
top-route-14: return branch early, spine alignment out
==========================================================================

top-route-14 builds the top from the floorplan at commit 9957796 (``make
top-eco_final THREADS=8``) on the tile of tile-route-5, which the flow rebuilds
bit for bit. It tests two changes against top-route-13:

- The spine alignment is removed. It moved each spine register and the cells
  of its connection to its tile pin's x, which stacked the registers, left the
  later hold cells no room (301 net-length misses) and pulled the return
  registers away from the beam sum.
- The beam sum's return branch runs 0.15 ns ahead of the tree's target. Its
  registers take the tile outputs, which have 4.3 ns of setup slack and 0.2 ns
  of hold slack at the fast corner in top-route-13, and feed the four-input
  sum, which missed by 0.88 ns there. The path's data took 7.07 ns, and the
  5% OCV on its two divergent clock paths, each about 3 ns below the root,
  took 0.47 ns less 0.27 ns of reconvergence credit.

.. code-block:: text

   cts          Register tree: 5663 flops, mean arrival 2.470 ns
                Branch balance, round 2: 0 of 217 branches delayed, flops 2.748 to 3.186 ns
                Delay line: 5 stages, mean flop arrival 4.652 ns
                worst slack max 0.050, min 0.047 (placement estimate)
   route_clock  Extracted tree: 5663 flops at 4.434 to 5.454 ns, mean 4.852 ns
                Clock balance: branch target 4.800 ns, 205 stages removed, swapped or added
   route        Timing at global route: worst slack max -2.715, min -0.224, tns max -243.807
                repair at global route: -0.336 ns on 5 endpoints, u_ingest.g_sram[7] power_squared_q[7]; 62 hold buffers
                field channels: worst the gap beside u_weight_store.u_sram, 126 of 206 tracks (61%)
   6_final      setup slow -0.660 ns (tns -1.684), hold slow -0.150, fast -0.150

Both changes did what they were for. At global route the worst path after the
repair is -0.336 ns (-0.479 ns in top-route-13), and on the routed top the
beam sum no longer appears among the worst paths: 6_final misses by 0.660 ns
against 1.192 ns in top-route-13. The worst path is again the corner turn's
set word into the ingest's squared-power registers, where an ``sg13g2_xor2_1``
and an ``sg13g2_inv_1`` each drive a field wire in 1.7 ns.

The setup miss before the repair at global route (-2.7 ns, as in top-route-13)
comes from slew: ``u_flagger.flight_input[0]`` and ``u_corner_turn.set_word``
drive 0.23 to 0.33 pF with slews of 1.5 to 2.1 ns on the global routes, which
the placement repair, on its estimate, had passed. The repair at global route
buffers them first, after which the worst path is -2.25 ns and the setup repair
brings it to -0.34 ns. The figure before the repair is therefore no measure of
the tree stage.

ECO
===

The ECO of this commit made the top worse:

.. code-block:: text

   eco      Extracted tree: 5663 flops at 4.215 to 4.784 ns, mean 4.512 ns
            Clock balance: branch target 4.708 ns; 180 stages removed, swapped or added
            setup repair on extracted parasitics: worst -0.674 to +0.001 ns
            Driver buffers: 0
            [INFO RSZ-0046] Found 71 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 73 hold buffers.
   7_final  setup slow -1.418 ns (tns -27.167), hold slow -0.067, fast -0.029

``repair_timing -hold`` put an ``sg13g2_dlygate4sd3_1`` (``hold22145``) on the
trunk of the fanout tree of ``u_ingest.first``, between two ``sg13g2_buf_16``,
where it drove about 1 mm of field wire in 1.913 ns, and two more on the write
data of ``u_ingest.u_sram4`` (0.72 and 0.68 ns). A new net has no parasitics in
the ECO (``EST-0027``, wire load models), so the repair could not see the cost.
The worst paths after routing run from ``u_ingest.first`` to the SRAMs' data
pins, -1.418 ns.

Fix (commit 53318e6): the ECO no longer calls ``repair_timing -hold``. Each
endpoint that misses hold gets an ``sg13g2_dlygate4sd1_1`` beside its own pin,
where its setup slack pays for the cell's 0.25 ns at the slow corner, for up to
four rounds. On this run's 6_final the script alone gave 193 cells and hold
+0.037 ns on the estimate, with one SRAM data pin, ``u_ingest.u_sram4``
``A_DIN[31]``, left for want of setup slack. The result of that ECO is in
top-route-15.
