r09 and r10: layouts at ba65c46 and whole sign-off of both levels
=================================================================

``make layout`` built both levels at commit ba65c46 (eight threads, 12 min
25 s for the top after the partition). Then ``signoff run
signoff/tiu_lane_pair.toml -j 6 --record`` (r09, 45 min 0 s) and ``signoff
run signoff/atacamite_tiu.toml -j 6 --record`` (r10, at commit 216648f,
which only doubles the top's time-outs) ran on those layouts in the
project's own checkout, so the lock was compared. Both wrote their rows of
``runs/signoff.csv``.

Layouts
-------

From the flow's own reports (``reports/eco_timing.txt``,
``route_cells.txt``, ``clock_route.txt``, ``congestion.rpt``). The ECO stage
ran no round at either level, since both met at both corners.

================================ =================== ===================
                                 tiu_lane_pair       atacamite_tiu
================================ =================== ===================
Cells after routing, no fill     42,265              56,096
Cell area after routing          7,368 um2           8,442 um2
Clock-tree buffers               560                 1,047
Hold buffers                     5,042               16,389
SS setup WNS / TNS               +48.9 ps / 0        +9.7 ps / 0
SS hold                          +19.5 ps            +27.7 ps
FF setup                         +234.0 ps           +194.2 ps
FF hold                          +9.7 ps             +5.4 ps
Global-route congestion markers  15                  707
Router DRC                       0                   0
Clock insertion, SS mean         229.4 ps            535.1 ps
Clock spread at the registers    37.1 ps             102.3 ps
================================ =================== ===================

The top's flops next to each partition lie from -26.9 to +30.6 ps of the
partition's clock pin plus the insertion in its view at SS (r05: -1.5 to
+9.1 ps). Hold is met, but the top's balancing is looser than in r05.
Most of the top's hold buffers sit on scan inputs in the spine.

r09: the partition
------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS 0.05766 ns, hold/func/SS 0.017075 ns
   PASS  ir           2 of 2 items passed
           drop/VDD 0.42714 % (at most 0.7), drop/VSS 0.367 %
           note: static, with ideal supplies: VDD at the 504 points of power.sources
   PASS  drc          3 of 3 items passed
           note: the deck ran on 39 of the die's 192 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           all: 26 of 30 caught; control: 17 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS tiu_lane_pair: 27 passed; not applicable: frozen, antenna,
           rebuilt, levels, goals, faults, record

============================== =============
Figure                         r09
============================== =============
Setup slack, worst             +57.7 ps
Hold slack, worst              +9.0 ps
Static drop, VDD / VSS         0.427% / 0.367%
Power (TT, workload)           50.2 mW
Coverage, lines and branches   100%, 100%
Synthesized cells              34,815
Wire length                    287,070 um
============================== =============

Not checked: the drc deck read 39 of the 192 windows that sign-off draws;
the other windows were not run. The SRAMs are black boxes (their LEF pins)
in drc and lvs, and their timing views are typical only.
