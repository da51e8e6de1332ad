r05: both levels from the RTL to GDS
====================================

``make layout THREADS=8`` ran at commit ee67d52 in a clean worktree with an
empty build folder, and took 16 min 20 s for both levels, synthesis to GDS,
the partition's views included.

Results
-------

Figures from the flow's own reports (``reports/route_timing.txt`` on the
extracted routed layout, ``reports/route_cells.txt``, ``reports/clock.txt``),
at 909 ps:

================================ =================== ===================
                                 tiu_lane_pair       atacamite_tiu
================================ =================== ===================
Synthesized cells                34,821              29,117
Cells after routing, no fill     42,815              53,675
Cell area after routing          7,388 um2           8,226 um2
Clock-tree buffers               513                 1,029
Hold buffers                     5,535               13,653
SS setup WNS / TNS               +28.8 ps / 0        -0.4 ps / -0.4 ps
SS hold                          +26.6 ps            +26.3 ps
FF setup                         +235.0 ps           +173.2 ps
FF hold                          +8.6 ps             +6.0 ps
Global-route congestion markers  6                   10,194
Router DRC, antenna              0, 0                0, 0
Clock insertion, SS mean         218.3 ps            502.4 ps
Clock spread at the registers    56.9 ps             31.5 ps
================================ =================== ===================

The top went to detailed routing with 10,194 congestion markers left by its
global route (horizontal, in the spine, up to 27 wires on 18 tracks), against
the rule of starting detailed routing only with no overflow. The detailed
router cleared them with no violation left, but the spine is the top's
routing risk and the next place to look when the top changes.

The top's one failing endpoint (-0.4 ps) runs from the uniformity unit's
landing entry to the scalar path's operand register. The partition's worst
setup paths are inside the lanes' multiply-adds.

The top balances its boundary registers to the partitions' views: the mean
of the top's flops next to each partition lies within -1.5 to +9.1 ps of the
partition's clock pin plus the insertion in its view at SS (from -0.0 ps at
FF). Most hold buffers sit on scan inputs, because the flow times the shift
paths at the core clock with ``scan_en`` free.

Causes found on the way (scratch runs of the same scripts)
----------------------------------------------------------

* The top at a 21.6 um spine overflowed at global route, at -604 ps, with the
  buses zigzagging over the partitions' reserved M6 bands. The spine became
  30.24 um, the next height that keeps the mirrored row on the row and M6
  grids.
* The layout tool's repair buffered nets over the partitions against
  crosstalk (16,779 buffers at the top's global route). Turned off in
  ``tools/``.
* A first sign-off of the partition's slack, clocks and electrical groups
  found clock slew of 100 ps at TT on nine pins (limit 60) and five ports with
  no buffer. The SRAM clocks had been hung on a gated leaf; they now get their
  own buffer from an ungated leaf input, and every port gets a buffer.
