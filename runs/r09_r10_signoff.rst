r09 and r10: layouts at ba65c46 and whole sign-off of both levels
=================================================================

``make layout`` built both levels at commit ba65c46 (eight threads, 12 min
25 s for the top after the partition). Then ``signoff run
signoff/tiu_lane_pair.toml -j 6 --record`` (r09, 45 min 0 s) and ``signoff
run signoff/atacamite_tiu.toml -j 6 --record`` (r10, at commit 216648f,
which only doubles the top's time-outs) ran on those layouts in the
project's own checkout, so the lock was compared. r09 wrote the partition's
rows of ``runs/signoff.csv``. r10 was stopped after 55 minutes, once three of
its failures had decided the next changes, so it wrote no rows.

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

r10: the top, stopped
---------------------

Every check that had ended passed except three:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1844 s
           fail drop/VDD: 18.533 % (at most 2.3), 130 mV at u_pair7 (590.112, 65.923)
           fail drop/VSS: 17.544 % (at most 2.3), 123 mV at u_pair7 (590.112, 66.04)
   FAIL  gatesim      0 of 22 items passed, 1848 s
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error:
           tiu_collector.sv:562: Assertion failed in tiu_tb.dut.u_u_pair0...:
           second thread issued from an empty slot
   FAIL  rtl          5 of 6 items passed, 2061 s
           fail registers: 306 of 9661 registers' next states differ from the RTL

Passed before the stop: lock, size, structure, design, placement, grid,
crossings, macros, equiv, bench (15 items), parasitics, electrical, slack
(36 items), corners, coverage, power, routing, lvs, exceptions, constrained,
clocks and sdc. Not run to the end: drc, mutants, levels and record.

* Static drop. The voltages at the partitions' pins showed the cause: the
  north row read 0.687 to 0.692 V and the south row 0.570 to 0.585 V. The
  core grid's M8 straps started at the spine and ran only northwards, so the
  south row had no M8 above it (commit 1a5d492 gives the partitions M8 of
  their own). Fed over every M9 pin shape, as before commit 2d8463d, the
  analysis had not shown it.
* Gate-level runs. At the top the partition is simulated as its RTL, and
  every register starts at random. The partition's invariant assertions
  fired at time 0 on the state before the first reset. The top's bench
  under Verilator with random initial values failed the same way, and
  passes once the checks wait for the first reset (commit 3786ef7).
* RTL comparison. The check's list of points shows 618 registers on each
  side with no partner: ``u_uniformity.record_seq_q`` (two groups of 32
  records of 9 bits) and ``u_scalar.pend_reg_q`` (seven stages of 6 bits).
  The RTL side names their bits with one flat index (``record_seq_q[1][286]``),
  the netlist with one index a dimension (``record_seq_q[1][31][7]``). The
  registers that read them are the ones that failed (306 in all: 233 left
  unmatched and 73 whose next state differed, with 26 more undecided): the
  issue queue, the broadcast register, the scalar operand registers and the
  scalar path's pending bits. The equivalence check
  of the same final netlist with the synthesized one passed in this run, and
  the equivalence checker that CI runs proves the final netlist equal to the
  RTL (run r11). Renaming these bits in synthesis would change the netlist
  and so the layout, and was not done in this session.
