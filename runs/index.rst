=========
Run table
=========

Each row is one run of the flow from committed files. Slack is at the SS
corner with 5% OCV, 27 ps setup uncertainty and ideal clocks, on global-route
parasitics at the top and placement parasitics in the slice. Overflow and DRC
counts need routing, which has not been run yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - 6c2caab
     - slice
     - synthesis by LANES
     - 1 to 5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,577 to 13,602
     - 4,621 to 6,531
   * - r02
     - 7659478
     - slice
     - placement
     - 79.3
     - 0
     - not run
     - not run
     - not run
     - 15,408
     - 88.02 x 176.04
   * - r02
     - e9f0c63
     - top
     - placement
     - 80.3
     - 0
     - not run
     - not run
     - not run
     - 20,756
     - 821.81 x 182.52

   * - r04
     - 71e39a5
     - slice
     - placement
     - 112.3
     - 0
     - not run
     - not run
     - not run
     - 15,303
     - 88.02 x 176.04
   * - r04
     - 71e39a5
     - top
     - placement
     - 58.0
     - 0
     - not run
     - not run
     - not run
     - 20,763
     - 821.81 x 182.52

Records: r01 (first synthesis by LANES), r02 (first placement of both
levels), r03 (simulation speed), r04 (mutants and the landing state).
