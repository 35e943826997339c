==========================================================================
top-route-18: the ECO's clock stages legalized first
==========================================================================

top-route-18 is the ECO of commit c8a4416 on the 6_final of top-route-14, in a
copy of that build (``make top-eco_final THREADS=8``, 31 minutes for the ECO).
It has two changes over top-route-16: the ECO's design repair may not use the
delay cells as buffers either, and the clock balance's stages are legalized
right after the balance, with every other cell locked, before the data repairs
add their cells. The ECO of commit 2921648, with the first change alone, was
started in the same copy and stopped in favour of this one.

.. code-block:: text

   eco      Clock balance: branch target 4.708 ns; 180 stages removed, swapped or added
            legalization of the balance's stages: max displacement 97.7 um
            [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
            Hold cells: 2746 at endpoints, 35 endpoints left (all ports, with positive slack)
            legalization of the repairs' cells: max displacement 194.4 um
            Nets routed again: 5371
   7_final  setup slow -0.658 ns (tns -1.648), hold slow +0.104, fast +0.057
            clk slow: flops 4.442 to 5.022 ns, SRAMs 4.267 to 4.702 ns, tile pins 3.293 to 3.334 ns

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless named
     - 6_final
     - top-route-16
     - top-route-18
   * - setup WNS / TNS (ns)
     - -0.660 / -1.684
     - -0.721 / -5.275
     - -0.658 / -1.648
   * - hold WNS slow / fast (ns)
     - -0.150 / -0.150
     - +0.039 / +0.035
     - +0.104 / +0.057
   * - latest flop (ns)
     - 4.784
     - 5.225
     - 5.022
   * - SRAM clock pins (ns)
     - 3.990 to 4.695
     - 4.262 to 4.702
     - 4.267 to 4.702

The ECO now improves on 6_final on every figure: hold passes at both corners
with room, the latest flop is under the 5.1 ns cap again, and setup and TNS
are no worse than before the ECO. The flow's electrical report is clean.

What remains on setup is the same class as before: the corner turn's set word
into the ingest's squared-power registers. On the worst path,
``u_corner_turn.set_word[45]`` drives ``hold20299``, an
``sg13g2_dlygate4sd3_1`` that the hold repair of an earlier stage put on the
net, and that cell drives the field wire in 1.487 ns. The ECO's hold cells now
sit beside their endpoints, but the tree stage and the route stage still use
``repair_timing -hold``, which can put a delay cell in front of a long wire.
Hold at those stages should go the same way as in the ECO, which is not done
yet.

The spine net length is 138 of 1,328 connections over 1.3 (``make
check-net-length`` on this database): feed connections from ``u_feed`` to the
tile inputs through one ECO hold cell that legalization put off the line, worst 7.46 (106.9 um routed for 14.3 um). The ECO's margin of
0.15 ns gives a cell to every tile input under that margin on its estimate.
``make check-tile-abstract`` passes.
