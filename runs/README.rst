Runs
====

One row per run that reached a stage worth recording. Slack is setup at SS
at 909 ps with 5% OCV, the 10% SRAM derate and the setup uncertainty; hold is
at the same corner with ideal clocks until the clock tree exists. Area is
standard cells plus macros. Placed figures come from the flow's own reports
(``reports/place_timing.txt``, ``reports/place_figures.txt``). Rows whose
stage is sign-off give sign-off's slack on the layout and the flow's cell
counts. Hold buffers a register are the level's hold buffers over its
registers after routing (the last line of ``reports/clock_route.txt``).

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
     - Hold buffers a register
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
     - 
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
     - 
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
     - 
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
     - 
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
     - 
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
     - 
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
     - 
   * - r07
     - 2d8463d
     - tiu_lane_pair
     - GDS
     - +46.9
     - 0
     - +8.6 (FF)
     - 
     - 0
     - 
     - 
     - 
   * - r07
     - 2d8463d
     - atacamite_tiu
     - GDS
     - -101.4
     - -1,876.1
     - +3.1 (FF)
     - 10,320 markers
     - 0
     - 
     - 
     - 
   * - r07
     - c9666db
     - atacamite_tiu
     - GDS
     - +10.2
     - 0
     - +9.4 (FF)
     - 
     - 0
     - 
     - 
     - 
   * - r09
     - ba65c46
     - tiu_lane_pair
     - GDS
     - +48.9
     - 0
     - +9.7 (FF)
     - 15 markers
     - 0
     - 42,265
     - 7,368
     - 0.47
   * - r09
     - ba65c46
     - atacamite_tiu
     - GDS
     - +9.7
     - 0
     - +5.4 (FF)
     - 707 markers
     - 0
     - 56,096
     - 8,442
     - 1.59
   * - r13
     - 1a5d492
     - atacamite_tiu
     - GDS
     - +9.5
     - 0
     - +6.1 (FF)
     - 744 markers
     - 0
     - 55,403
     - 8,373
     - 1.54
   * - r15
     - cecf39f
     - tiu_lane_pair
     - sign-off
     - +36.2
     - 0
     - +7.8 (FF)
     - 
     - 0
     - 42,394
     - 10,906
     - 0.46
   * - r16
     - 2a607c5
     - atacamite_tiu
     - GDS
     - +23.3
     - 0
     - +7.6 (FF)
     - 460 markers
     - 0
     - 41,031
     - 7,083
     - 0.25
   * - r18
     - 7c531e6
     - tiu_lane_pair_eco
     - sign-off
     - +36.2
     - 0
     - +7.8 (FF)
     - 
     - 0
     - 42,405
     - 10,910
     - 0.46
   * - r22
     - c43f650
     - tiu_lane_pair
     - sign-off
     - +36.2
     - 0
     - +7.8 (FF)
     - 
     - 0
     - 42,394
     - 10,906
     - 0.46
   * - r24
     - 1e10154
     - tiu_lane_pair_eco
     - sign-off
     - +36.2
     - 0
     - +7.8 (FF)
     - 
     - 0
     - 42,405
     - 10,910
     - 0.46
   * - r25
     - 1e10154
     - atacamite_tiu
     - sign-off
     - +30.1
     - 0
     - +7.0 (FF)
     - 
     - 0
     - 41,031
     - 7,083
     - 0.25
   * - r51
     - 7b6c9bf
     - tiu_lane_pair_1g2
     - sign-off (0.833 ns)
     - +36.5
     - 0
     - +7.8 (FF)
     - 
     - 0
     - 42,779
     - 
     - 0.39
   * - r51
     - 7b6c9bf
     - atacamite_tiu_1g2
     - routing (0.833 ns)
     - +9.0
     - 0
     - +5.2 (FF)
     - 
     - 0
     - 43,509
     - 
     - 0.43
   * - r56
     - d433354
     - tiu_lane_pair_1g2
     - sign-off (0.833 ns)
     - +36.5
     - 0
     - +7.8 (FF)
     - 
     - 0
     - 42,779
     - 10,894
     - 0.39
   * - r57
     - cc01aac
     - atacamite_tiu_1g2
     - sign-off (0.833 ns)
     - +10.0
     - 0
     - +11.4
     - 
     - 0
     - 41,471
     - 7,179
     - 0.20
   * - r63
     - dc957d9
     - atacamite_tiu_1_2
     - register-port ECO
     - +23.3
     - 0
     - +7.9 (FF)
     - 
     - 0
     - 41,113
     - 
     - 0.25
   * - r63
     - dc957d9
     - atacamite_tiu_2_1
     - register-port ECO (0.833 ns)
     - +9.9
     - 0
     - +11.0 (FF)
     - 
     - 0
     - 41,478
     - 
     - 0.20
   * - r69
     - 839540c
     - atacamite_tiu_2_1
     - sign-off (0.833 ns)
     - +10.0
     - 0
     - +11.4
     - 
     - 0
     - 41,478
     - 7,179
     - 0.20
   * - r77
     - 839540c
     - atacamite_tiu_1_2
     - sign-off
     - +30.1
     - 0
     - +7.0
     - 
     - 0
     - 41,113
     - 
     - 0.25
   * - r79
     - 839540c
     - atacamite_tiu_1_2_eco
     - sign-off
     - +30.1
     - 0
     - +7.0
     - 
     - 0
     - 41,113
     - 
     - 0.25

The speed grade's rows (r51 onwards) give setup at 0.833 ns.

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
* ``r06_signoff_partition.rst``: the first whole sign-off of the partition.
* ``r07_partition_grid_and_spine_routing.rst``: the partition's finer power
  grid, and the top's global-route adjustment (scratch runs).
* ``r08_signoff_partition.rst``: the partition's second whole sign-off, and
  the V0 marker that moved detailed routing to M2.
* ``r09_r10_signoff.rst``: the layouts at ba65c46, the partition's whole
  sign-off on them, and the top's, stopped once its failures were read.
* ``r11_ci.rst``: the CI command's run time at ba65c46.
* ``r12_r13_signoff.rst``: the whole sign-off of both levels at 1a5d492.
* ``r14_r21_closure_and_change_order.rst``: the closure of both levels (RTL
  comparison, channel density, flat timing, timing correlation, the top's
  clock tree), the change order's ECO, the sign-off runs of both revisions
  and CI.
* ``r22_r30_signoff_and_release.rst``: the whole sign-off of the partition,
  the change order's partition, the top and the change order's top on the
  layouts of record, the top's rtl check with two units under
  ``[[retimed]]``, the own checks, further drc seeds and the release runs.
* ``r31_r37_clean_release.rst``: release 1.0: ``make release`` from an
  empty build folder at a85b38b and d401da9 (SIGNOFF PASS at all four
  levels, every own check), the RTL fix for the top's rtl check not taken,
  partition drc over 28 seeds, and CI.
* ``r38_r45_release_1_1.rst``: release 1.1: release 1.0's layouts rebuilt,
  the front-end ECO on the routed top (one cell), the whole sign-off of the
  four levels with ``--record``, drc over further seeds at both levels, the
  hand-off views and their check, ``make release`` from a clean clone, and
  CI.
* ``r46_r50_drc_coverage_and_release_1_0.rst``: the top's drc over seeds 9
  to 13 (three quarters of its windows read), release 1.0's four levels
  signed off again by ``make signoff-1.0``, the flat timing check on both
  partition revisions, the partition's drc over further seeds, and CI.
* ``r61_r81_register_port.rst``: releases 1.2 and 2.1, the register-port
  mend: every layout rebuilt byte for byte, the ECO on release 1.1's and
  release 2.0's tops, the unit bench and four-state runs, the proofs, the
  whole sign-off of the changed levels with ``--record``, and CI.
* ``r82_r86_clock_limit_and_releases.rst``: the figures behind the register
  port's limit on the ``clk`` period, read from earlier runs' reports,
  ``make release`` of release 2.1 and ``make release-1.2`` from clean clones,
  and CI.
* ``r87_r94_metal_spacing.rst``: the whole-die metal spacing check and the
  gaps it found, every level laid out again with the router's M3 line-end
  rule and the partition's obstructions beyond its outline, the whole
  sign-off of releases 2.1 and 1.2 with ``--record``, drc with another seed,
  the own checks, proofs and hand-off check, and CI.
* ``r51_r60_speed_grade.rst``: release 2.0, the speed grade at 1.2 GHz: the
  first flow of both levels at 0.833 ns, release 1.1 rebuilt byte for byte
  and partly signed off again, the port registers, the top's clock trunk,
  the final extraction as sign-off's, the whole sign-off of both grade levels
  with ``--record``, CI and ``make release`` from a clean clone.
