====
Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
corner (hold also at the fast corner once the clock tree exists) with 5% OCV and
the specification's uncertainty; before the clock tree, clocks are ideal and hold
at the SRAM inputs is not yet repaired. Area is the placed standard-cell area.
A record of each run is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `tile-place-1 <tile-place-1.rst>`_
     - 3b698e8
     - tile
     - detailed placement
     - -6.505
     - -2867.8
     - +0.196
     - not routed
     - not run
     - 536,656
   * - `tile-place-2 <tile-place-1.rst>`_
     - 9d13848
     - tile
     - detailed placement
     - +0.013
     - 0
     - +0.196
     - not routed
     - not run
     - 488,103
   * - `top-place-1 <top-place-1.rst>`_
     - 3b698e8
     - top
     - detailed placement
     - -0.417
     - -2.311
     - -0.745
     - not routed
     - not run
     - 622,381
   * - `top-place-2 <top-place-1.rst>`_
     - 9d13848
     - top
     - detailed placement
     - -0.354
     - -1.406
     - -0.744
     - not routed
     - not run
     - 636,472
