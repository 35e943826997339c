===============================================
top-route-2: wider field channels, first route
===============================================

The first global route of the top (top-route-1) left the vertical channels of
the west field at up to 83% (band) and 95% (gap) of their Metal2 and Metal4
tracks. For top-route-2 the band grew from 70 to 110 um and the gap beside the
tiles from 25 to 45 um (commit 509f6a6), and the feed registers got one copy per
tile (commit 8d4bcd2). The run used the routed tile of tile-route-2, since the
reworked tile was still being routed, so its die (2,754.24 x 2,118.90 um) is
slightly smaller than the final one. It ran at 4 threads beside the tile.

.. code-block:: text

   Final congestion report: total overflow 0, Metal2 27%, Metal3 39%, Metal4 7%, Metal5 20%
   field channels: band at most 56%, gap at most 61% (gap beside the weight SRAM)
   Timing at global route              setup -2.221 ns, hold -0.437 ns
   Timing after repair at global route setup +0.051 ns, hold +0.007 ns
   final (extracted)                   setup slow -1.378 ns (tns -20.2), hold fast -0.215 ns

Routing finished with no violation (19,601 markers in the first iteration) and
31 antenna nets, of which the repair left 5; the repair loop of the flow then
failed to legalize its diodes because the fill was in (fixed in commit 948718d,
and the run was taken up again from the routing stage).

What this run decided: the wider band and gap carry the field's vertical
traffic with no overflow, so the floorplan was kept for the final run. It also
showed that the estimate at global route is about 1.4 ns optimistic on the
field's long nets once they are extracted, which the final run confirmed.
Nothing of this run was signed off.
