==========================================================================
top-route-20: hold cells in front of load pins, chained balance stages
==========================================================================

Commit ae86010, ``make top-final THREADS=8`` from the placed top of
release-1, beside top-route-19. Each endpoint that misses hold gets its delay
cell in front of the load pin nearest it whose own setup slack pays for the
cell, so that the SRAM write data is delayed on the short path's branch. The
ECO's changes (a wider hold margin only at sinks whose clock the balance
moved, and up to three chained balance stages) were not reached.

.. code-block:: text

   cts    Hold cells: 2507 at load pins to a margin of 0.05 ns, 0 endpoints left
          worst slack max -0.084   min -0.050
   route  Timing at global route: worst slack max -2.687, min -0.245, tns -248.6
          Hold cells: 1187 at load pins to a margin of 0.05 ns, 0 endpoints left
          [WARNING GRT-0115] Global routing finished with congestion.
          [INFO GRT-0015] Inserted 173 diodes.
          (no further line for 42 minutes; stopped)

Every endpoint was met, but with 2,507 cells after the tree and 1,187 more at
global route the repair's global route left 4,734 congested gcells in the
same region as top-route-19, and the antenna repair's incremental route hung
in the same way. The run was stopped.

Decision: the tree and route stages go back to ``repair_timing -hold``
(release-1's 299 and 62 cells). The load-pin cells stay for the ECO only,
where they follow a routed, extracted level and their number is small, and
the field-wire delay cell of release-1 is met there instead: see
top-route-21.
