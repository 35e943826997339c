==========================================================================
top-route-19: one hold delay cell per endpoint at the tree and route stages
==========================================================================

Commit 6bba4f2, ``make top-final THREADS=8`` from the placed top of
release-1 (3_place equal, tile unchanged). In release-1 the worst setup path
ran through ``hold20299``, a delay cell that ``repair_timing -hold`` of the
tree or route stage had put on a net of the set word, where it drove the
field wire in 1.487 ns. Here the top's tree and route stages insert one
delay cell beside each endpoint that misses hold instead, sized to the miss,
where the endpoint's setup slack pays for it (the ECO already did so).

.. code-block:: text

   cts    SRAM input hold: 812 delay cells
          Hold cells: 2464 at endpoints to a margin of 0.05 ns, 25 endpoints left
          worst slack max -0.084   min -0.168   (release-1: +0.050, +0.047)
   route  Timing at global route: worst slack max -2.744, min -0.175, tns -234.8
          Hold cells: 700 at endpoints to a margin of 0.05 ns, 19 endpoints left
          [WARNING GRT-0115] Global routing finished with congestion.
          [INFO GRT-0015] Inserted 106 diodes.
          (no further line for 50 minutes; stopped)

The 25 endpoints left after the tree are the ingest's SRAM write-data pins
(``A_DIN``), whose own setup slack (about 0.33 ns) cannot pay for a delay
cell; ``repair_timing -hold`` had met them with cells on the branch that only
the short path takes. Of the 2,464 cells, 1,680 went in front of SRAM pins or
of delay cells already in front of them (the SRAM hold cells, or a cell of
an earlier round), counted from 4_cts.odb. The global route after the route
stage's repair, which ends after 20 congestion iterations, left 3,340
congested gcells (``5_global_route_congestion_repair.rpt``), 3,020 of them
with no capacity at all, nearly all around the north corner-turn SRAMs (x
100 to 700 um, y 1,400 to 1,700 um); release-1 wrote no such report, having
no overflow there.
The antenna repair's incremental route then ran on one thread for 50 minutes
without a line of output, and the run was stopped. Nothing was routed.

Diagnosis: per-endpoint cells multiply the cells at the SRAM pins, where
release-1's shared cells upstream met the same hold with 299. Next run
(top-route-20): cells in front of load pins further back where the endpoint
cannot pay.
