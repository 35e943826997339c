==========================================================================
top-route-21: ECO sizing without pin swaps, load-pin hold cells, chained balance
==========================================================================

Commit b9e3c75, ``make
top-eco_final THREADS=8`` on the routed top of release-1: the tree and route
stages are release-1's again (the route-clock stage reran and wrote a
5_0_clock.odb equal to release-1's, so the route stage did not rerun), and
only the ECO changed:

- its setup repair sizes cells only (``-skip_pin_swap -skip_gate_cloning
  -skip_buffering -skip_buffer_removal``). In release-1 the repair reached
  +0.001 ns on its estimate by swapping pins on 22 instances along the set
  word's field wires, and the routed level came out at -0.658 ns on the same
  paths: a reconnected net loses its extracted parasitics, and the driver
  buffers that follow then saw no failing path;
- its hold cells go in front of the load pin nearest each endpoint whose
  setup slack pays for the cell (``flow/hold.tcl``), to 0.05 ns, and to 0.15
  ns on paths at sinks whose clock the balance moved;
- its balance chains up to three stages in front of an early branch and moves
  an SRAM clock pin from 0.07 ns early.

.. code-block:: text

   eco      Clock balance: branch target 4.708 ns
            Clock balance: 257 stages removed, swapped or added
            Clock balance: 5113 of 5680 clock sinks moved
            repair_timing (sizing only): -0.801 -> -0.304 ns on the estimate, 22 cells resized
            Driver buffers: 3 on long nets that miss setup and on nets that miss slew or capacitance
            Hold cells: 2757 at load pins to a margin of 0.05 ns (0.15 ns on 5113 instances), 34 endpoints left
            legalization: max displacement 315.5 um
            Nets routed again: 5464                          (43 minutes for the stage)
   7_final  setup slow -0.409 ns (tns -1.421), hold slow +0.119, fast +0.047
            max fanout: fanout22103/X 9 loads against 8

Own checks on this database (7_final with the tile of release-1):

.. code-block:: text

   top SRAMs                  13 sinks  min  4.393  max  4.698  skew  0.305 ns
   top flops                5663 sinks  min  4.441  max  5.063  skew  0.622 ns
   all                     20912 sinks  min  4.393  max  5.063  skew  0.670 ns
   port registers            209 sinks  min  4.648  max  4.918  skew  0.270 ns
   PASS  compute clock insertion
   setup func slow  wns -0.409 ns  tns -1.421 ns  u_corner_turn.set_word[43]$_DFF_P_/Q ->
                    u_ingest.g_sram[2].g_input[1].power_squared_q[6]$_DFF_P_/D
   FAIL  spine net length: 154 of 1328 connections over 1.3, 154 misses in all

Gained: setup from -0.658 to -0.409 ns (the hold cell of release-1 that drove
the field wire in 1.487 ns is gone from the worst paths), and the flat skew
from 0.754 to 0.670 ns, under 0.7 ns: the earliest SRAM clock pin moved from
4.267 to 4.393 ns. Hold still passes at both corners.

Not gained: the balance moved the clock of 5,113 of 5,680 sinks (its target
is 0.2 ns above the extracted mean), so the narrower hold margin applied
almost nowhere, and the hold cells on the spine's feed connections are still
legalized off the line (154 misses). The worst path now starts at a set-word
register whose ``sdfrbpq_2`` drives its field wire in 0.823 ns; the driver
buffers only took paths that failed on the estimate. And a diode of the ECO's
antenna repair took the net of ``fanout22103`` to nine loads, which the
sign-off's electrical check counts against the limit of eight.

Fix (next run, top-route-22): driver-buffer candidates from paths up to 0.2
ns above zero, and a fanout split after the diodes.
