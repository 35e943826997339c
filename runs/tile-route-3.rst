======================================================
tile-route-3: tile after the beam rework, sign-off
======================================================

The previous routed tile (tile-route-2) missed setup by 0.433 ns, all on the
first-sample weight select and the beam half-sum add in one cycle. Two RTL
changes went in (commit 9c63e0f):

- The active weight set copies the pending set at the edge that takes a
  channel's first sample, with ``feed_valid & feed_first`` from the pins as the
  gate enable, so the product cycle has no select.
- Each input's complex product is registered, and the four terms of a beam are
  added in the output cycle.

The run used the flow of commit 948718d, whose antenna repair after detailed
routing takes the fill out around the diodes. The run before it stopped after
19 minutes of detailed routing with ``DPL-0036`` because the diodes had no room.

.. code-block:: text

   Timing at global route            setup -1.144 ns, hold +0.043 ns
   Timing after repair at global route  setup -0.091 ns, tns -0.172 ns
   detailed route: 0 violations, then 10 antenna nets, repaired and routed again, 0 left
   final: setup slow -0.027 ns (tns -0.070), hold fast +0.013 ns

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-2
     - tile-route-3
   * - synthesis cells without buffers and ties, flops
     - 23,672, 3,617
     - 23,581, 3,809
   * - die (um)
     - 872.16 x 873.18
     - 883.20 x 884.52
   * - sign-off setup WNS, slow (ns)
     - -0.433 (41 endpoints)
     - -0.027 (3 endpoints)
   * - sign-off hold WNS, fast (ns)
     - +0.036
     - +0.013
   * - antenna nets
     - 4
     - 0
   * - utilization without fill
     - 73%
     - 69%
   * - power, workload (mW)
     - 16.1
     - 16.5
   * - static IR drop
     - 0.287%
     - 0.273%
   * - clock latency, skew (ns)
     - 1.05 to 1.26, 0.215
     - 1.42 mean, 0.202

The sign-off run (``signoff run signoff/bfc_tile.toml --record``, 23 checks
passed, DRC, LVS, equivalence, gate simulation, mutants and coverage among
them) found:

- setup -0.027 ns at the slow corner on ``feed_valid`` to the activation gate's
  enable. The gate's clock pin is 0.65 ns ahead of the registers, while the pin
  has the data pins' budget of 5.55 ns outside.
- ``clkbuf_0_u_beam.sum_clk`` still drives 16 loads against Liberty's fanout
  limit of 8. The shorter buffer distance of the tree did not change it.
- The RTL comparison failed: 62 of 3,835 registers differ and 44 have no
  partner, all in ``u_beam``. The registers of the two-dimensional unpacked term
  arrays are named one way in the final netlist and another way in the RTL as
  the check reads it. Equivalence to the synthesized netlist and the gate
  simulation both pass.
- The antenna row in the pending list had nothing left to match.

What follows: the first-sample pins get a budget of 4.8 ns, the clock stage
gives any tree buffer with more than eight loads a twin that takes half of them,
and each beam keeps its terms in one vector inside its own generate scope.
Those three changes were run on the tile alone as tile-route-4.
