=================================================
tile-route-4: tile with the fixes of tile-route-3
=================================================

tile-route-4 rebuilt the tile from synthesis with the three fixes that the
sign-off of tile-route-3 called for (commits 2e47109 and 6b0ded4):

- ``feed_valid`` and ``feed_first`` have an input budget of 4.8 ns, since they
  also enable the weight activation gate.
- The clock tree stage gives any tree buffer with more than eight loads a twin
  that takes the far half of them. In this run no buffer needed one.
- Each beam keeps its four product terms in one 52-bit vector inside its own
  generate scope, so the registers carry the same names in the final netlist
  and in the RTL as the sign-off reads it.

It ran at 4 threads in a separate build beside the top, so the top of
top-route-3 still holds the tile of tile-route-3.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-3
     - tile-route-4
   * - synthesis cells without buffers and ties
     - 23,581
     - 22,891
   * - die (um)
     - 883.20 x 884.52
     - 877.44 x 876.96
   * - sign-off setup WNS, slow (ns)
     - -0.027 (activation gate enable)
     - -0.084 (``feed_data[66]`` pin register)
   * - sign-off hold WNS, fast (ns)
     - +0.013
     - +0.030
   * - clock fanout over 8
     - 1 buffer (16 loads)
     - none
   * - RTL comparison
     - 62 registers differ
     - passes
   * - power (mW)
     - 16.5
     - 16.3

The sign-off run (``signoff run signoff/bfc_tile.toml --record``) passed 24
checks, DRC, LVS, equivalence, RTL comparison, gate simulation and mutants among
them. It failed antenna and electrical only on two rows of the pending list that
had nothing left to match (since removed), and it left setup open:

.. code-block:: text

   feed_data[66] (in)          input external delay 5.550
   hold12760/X (dlygate4sd3_1)  0.749
   input11555/X (buf_1)         0.264
   feed_data_q[66]/D            slack -0.084

The repair after the clock tree put a 0.75 ns delay cell in front of three pin
registers for hold, and the 5.55 ns budget leaves no room for it. After the run
the sample-interval assertion of the tile was held off during reset (commit
d45628a), which changes no netlist; the run's GDS and netlists are from commit
6b0ded4.
