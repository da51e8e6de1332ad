Runs
====

One row per run that reached a stage worth recording. Slack is setup at SS
at 909 ps with 5% OCV, the 10% SRAM derate and the setup uncertainty; hold is
at the same corner with ideal clocks until the clock tree exists. Area is
standard cells plus macros. Placed figures come from the flow's own reports
(``reports/place_timing.txt``, ``reports/place_figures.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - before 08d80eb
     - tiu_lane_pair
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 35,598
     - 
   * - r01
     - before 08d80eb
     - atacamite_tiu
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 32,596
     - 
   * - r02
     - before 8cad7f7
     - atacamite_tiu
     - placement
     - -150
     - -5,600
     - 
     - 
     - 
     - 
     - 
   * - r02
     - 8cad7f7
     - atacamite_tiu
     - placement
     - +20.0
     - 0
     - +5.4
     - 
     - 
     - 39,972
     - 7,673
   * - r03
     - 080ab48
     - tiu_lane_pair
     - placement
     - +29.4
     - 0
     - -6.7
     - 
     - 
     - 37,054
     - 10,345
   * - r03
     - 080ab48
     - atacamite_tiu
     - placement
     - -0.3
     - -0.4
     - +5.1
     - 
     - 
     - 37,157
     - 7,247
   * - r04
     - 90e27ec
     - tiu_lane_pair
     - placement
     - +29.4
     - 0
     - -6.7
     - 
     - 
     - 37,054
     - 10,345
   * - r04
     - 90e27ec
     - atacamite_tiu
     - placement
     - +8.7
     - 0
     - +5.6
     - 
     - 
     - 37,006
     - 6,865
   * - r05
     - ee67d52
     - tiu_lane_pair
     - GDS
     - +28.8
     - 0
     - +8.6 (FF)
     - 6 markers
     - 0
     - 42,815
     - 10,919
   * - r05
     - ee67d52
     - atacamite_tiu
     - GDS
     - -0.4
     - -0.4
     - +6.0 (FF)
     - 10,194 markers
     - 0
     - 53,675
     - 8,226

The overflow and DRC columns are empty until the flow routes; overflow is
the number of congestion markers of the global route before detailed
routing (``reports/congestion.rpt``), and DRC the router's count at the end. Top area is the top's own cells; the partitions are counted at
their level.

Records
-------

* ``r01_first_synthesis.rst``: cell counts and the size parameter.
* ``r02_first_placement.rst``: the first placements and the scan-enable bound.
* ``r03_ci_baseline.rst``: the first clean CI run, and r04, the flow at 90e27ec.
* ``r05_layout_both_levels.rst``: both levels to GDS.
