Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first_synthesis
     - chunker
     - placement
     - +43.7
     - 0
     - not run
     - not run
     - not run
     - 12,257
     - 1,576
   * - first_synthesis
     - hash_lane
     - placement
     - +33.2
     - 0
     - not run
     - not run
     - not run
     - 38,709
     - 11,539
   * - first_synthesis
     - dedup_top
     - placement
     - +39.7
     - 0
     - not run
     - not run
     - not run
     - 25,173
     - 9,649
