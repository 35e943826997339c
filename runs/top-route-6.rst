===========================================================
top-route-6: branch balance on the platform's clock wires
===========================================================

top-route-6 rebuilt the top from the clock-tree stage at commit aa1972b (6 threads,
beside top-route-5). The clock stage brought every branch of the register tree
up to the latest branch, as measured on the placement estimate, and ended the
delay line in a ``sg13g2_buf_16``. The run was stopped at the start of its ECO.

.. list-table::
   :header-rows: 1

   * - compute clock, slow corner (ns)
     - top-route-5
     - top-route-6
   * - flops after the tree stage (estimate)
     - 4.494 to 5.346
     - 4.427 to 4.928
   * - SRAMs after the tree stage (estimate)
     - 4.410 to 4.835
     - 4.301 to 4.559
   * - flops at 6_final (extracted)
     - 3.808 to 4.852
     - 3.996 to 4.916
   * - SRAMs at 6_final (extracted)
     - 3.878 to 4.438
     - 3.811 to 4.447

The balance held on the estimate and was lost once extracted: the branches that
had been given delay stages came out earliest (the flagger's group gates at
4.08 ns) and the branches with the longest tree wires latest (the ingest read
gates at 4.89 ns). The platform's clock wire figure is 2.5 ohm/um, four times
that of Metal4 and Metal5, on which the tree's long wires are routed, so the
estimate made long branches slow that are not. The same error left the SRAM
clocks 0.6 ns ahead of the ingest's data registers, and the worst setup path at
6_final ran from ``u_ingest.g_sram[0].data_q[45]`` into its SRAM's ``A_DIN``.

.. code-block:: text

   Timing after repair at global route setup -0.777 ns (tns -5.83), hold +0.050 ns
   6_final (extracted)                 setup slow -1.238 ns (tns -12.5), hold slow -0.212 ns, fast -0.144 ns

What followed (commit 4045317): the top's tree is built and balanced on Metal4's
wire figures.
