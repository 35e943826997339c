==============================================
tile-route-5: clean rebuild, tile signed off
==============================================

tile-route-5 rebuilt the tile from a clean checkout at commit 2f9d81d (``make
tile-views`` at 8 threads, 22 minutes to the views) and ran the whole sign-off
(``signoff run signoff/bfc_tile.toml -j 4 --record``, 15 minutes). The verdict
is SIGNOFF PASS with 27 checks passed.

Two changes since tile-route-4 reach the tile:

- The data inputs count on 0.15 ns of the spine register's clock to output for
  hold (specification, section Tile port budgets). With a promise of 0, the repair
  after the clock tree had put a 0.75 ns delay cell in front of three pin
  registers, which missed setup by 0.084 ns.
- The wire estimates scale each corner's capacitance as its extraction does (1.12
  at the slow corner, 0.88 at the fast one). The tile now reads -1.196 ns at
  global route and -0.360 ns after the repair there, and +0.107 ns once
  extracted, so for the tile the estimate errs on the safe side.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-4
     - tile-route-5
   * - sign-off setup WNS, slow (ns)
     - -0.084 (``feed_data[66]`` pin register)
     - +0.107
   * - sign-off hold WNS, fast (ns)
     - +0.030
     - +0.088
   * - cells placed / synthesis cells
     - not recorded
     - 30,587 / 24,004 (22,891 logic, 3,809 flops)
   * - die (um), utilization
     - 877.44 x 876.96
     - 877.44 x 876.96, 70.0% final
   * - power (mW), static drop
     - 16.3, 0.324%
     - 16.5, 0.261%
   * - mutants, control mutants, lines, branches
     - 100, 90, 100, 100%
     - 100, 90, 100, 100%

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   SIGNOFF PASS bfc_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
