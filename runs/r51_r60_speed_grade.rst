r51 to r60: the speed grade at 1.2 GHz (release 2.0)
====================================================

The speed grade is a new implementation of both levels at 0.833 ns, on
release 1.1's front end with the change order's bank priority in every
partition (levels ``tiu_lane_pair_1g2`` and ``atacamite_tiu_1g2``). The plan's
Speed grade section sets the budget of each path class from r40 and r51.

=== ========================================================================= ========
Run What                                                                      Commit
=== ========================================================================= ========
r51 first flow of both grade levels; sign-off of the partition                7b6c9bf
r52 the partition's coverage again, after r51's build folder moved            7b6c9bf
r53 release 1.1's layouts rebuilt in a clean clone, compared by md5           7b6c9bf
r54 sign-off's timing, logic and layout checks on a trial top                 57dc319
r55 release 1.1's partition and top signed off in r53's clone                 7b6c9bf
r56 the grade partition's whole sign-off with ``--record``                    d433354
r57 the grade top's whole sign-off with ``--record``                          cc01aac
r58 CI from a clean clone with an empty HOME                                  cc01aac
r59 ``make release`` from a clean clone with an empty build folder             02eca88
r60 release 1.1's change-order partition signed off again in r53's clone      7b6c9bf
=== ========================================================================= ========

r51: first flow at 0.833 ns
---------------------------

``make grade THREADS=8`` built both levels from the RTL to GDS in 8 min 48 s
with no RTL change. Synthesis kept every register and mapped the logic again
for the shorter clock. Its estimate met 833 ps with 8 ps to spare in the
partition (35,498 cells) and 2 ps in the top (29,235 cells). At 909 ps it had
reported 18 ps and a guess, without loads, of some 186 ps to spare in a build
for speed.

============================== ============== ==============
After routing, SS setup / hold  Partition      Top
============================== ============== ==============
SS setup                        +25.3 ps       +9.0 ps
SS hold                         +26.9 ps       +23.0 ps
FF setup                        +180.5 ps      +132.3 ps
FF hold                         +8.6 ps        +5.2 ps
Hold buffers a register         0.39           0.43
============================== ============== ==============

The partition's sign-off (whole run) passed 27 checks with setup +36.5 ps
and hold +7.8 ps, power 52.76 mW at TT on the workload, and failed two. The
record check found no row for the new level, as expected before a
``--record`` run. Coverage found no point in the RTL: the build folder had
been moved behind a link while the run was in flight, so the recorded paths
no longer matched. r52 ran coverage alone again and it passed (3 of 3).

The top's clock, from ``reports/clock_route.txt``: the partitions' clock pins
arrive at 361.8 to 390.1 ps at SS (28.3 ps of spread) against 1.2 ps in the
tree's estimate at the clock-tree stage, and the front end's flops next to the
partitions sit up to 26.9 ps (SS) and 35.6 ps (FF) early.

r53: release 1.1 rebuilt byte for byte
--------------------------------------

The grade's levels find their settings through ``LEVEL_DIR``, which changed
two shared scripts. In a clean clone of 7b6c9bf with an empty build folder,
``make front-end-eco-layout change-order-layout THREADS=4`` took 16 min 43 s
and gave the final DEFs and GDS of r44 byte for byte: md5 6c862636
(partition), 84046d52 (release 1.0's top), 7f33d242 (change order's
partition), ed31da4a (release 1.1's top) and 33537f3a (its GDS).

r54: port registers and a trial top
-----------------------------------

``u_mem_arbiter.credit_in_q`` was placed at x = 375 um in release 1.1 and in
r51, in the middle of the spine. Its port meets it through the synchronous
reset's AND gate, which the floorplan's search for port registers did not
follow. The search now follows a gate that feeds one register alone
(57dc319). The west edge then holds 354 port registers (352) and the east
edge 75 (34, the register port's resettable flops), and ``credit_in_q`` sits
at x = 38 um. Setup at SS went from +9.0 to +15.7 ps and FF hold from +5.2 to
+10.6 ps.

Sign-off on that trial top with every check but the bench, coverage,
mutants, drc and lvs: 20 checks passed, among them frozen (the top's ports,
pins, pin order and outline are release 1.1's), rtl, equiv, slack (setup
+16.5 ps, hold +8.3 ps) and ir. levels failed only because r51's partition
report had failed, and goals because the bench was left out.

Clock tree of the grade's top
-----------------------------

The trunk's routing rule doubled width and spacing on M4 to M7. The router
reported that it kept the least width there, since a doubled width has no
legal width on M6 and no via that the clock nets can use, and wrote 17,782
um of the rule's wire as taper, at the least spacing too (the log lines are
in ``tools/README.rst``). The trunk then ran beside the spine's buses, and its wire capacitance went by
where it ran (15.2 fF on the 112 um root, 25.7 fF on the 103 um west half).
The rule now doubles the spacing only (d1a67ae). The west half of the trunk
still jogs through M7 near the port, at 1.2 times its span against 1.03 for
the east nets, so the west columns stay later. The routed front end also came
out faster than its estimate, so the trim now aims the front end 20 ps after
the partitions (e03b5fe). Trial tops on 57dc319's floorplan, after routing:

===================================== ============= ============= =============
Figure                                r51           spacing rule  and trim +20
===================================== ============= ============= =============
Partition clock pins, SS              361.8 - 390.1 325.3 - 343.8 321.5 - 339.1
Spread, SS / FF                       28.3 / 23.3   18.5 / 16.6   17.6 / 16.0
Front end next to partitions, SS      -26.9 / +6.8  -32.5 / -6.0  -19.3 / +8.7
Front end next to partitions, FF      -35.6 / -10.8 -44.7 / -21.6 -36.8 / -11.6
Setup SS / hold FF                    +9.0 / +5.2   +10.1 / +10.0 +17.8 / +5.8
Hold buffers                          4,410         2,049         2,517
===================================== ============= ============= =============

The residue has two causes. The west half's jogs near the port leave the
western columns 12 to 18 ps later than the eastern ones. The trunk carries
about 80 ps of wire delay, which does not shrink at FF, while the front end's
tree and the partitions' insertion are mostly cells, so the front end's offset
moves by about 17 ps between SS and FF and no single trim centres both
corners. Lanes of their own for the trunk's levels cut the within-side
differences to 1.1 and 1.4 ps in a trial, but crowded the spine so that the
detailed route did not close (1,662 violations), and were not taken.

The last trial (cc01aac, with the final extraction below, which changed the
partition's views and so the top's layout) is the layout of record: pins at
308.8 to 331.6 ps at SS (22.7 ps) and 205.7 to 226.3 ps at FF (20.6 ps), the
front end's flops next to the partitions at -9.4 to +22.3 ps (SS) and -28.1
to -0.8 ps (FF), 2,092 hold buffers (0.20 a register).

Final extraction against sign-off's
-----------------------------------

The flow's final SPEF of the grade's partition carried 9.8% more wire
capacitance than sign-off's extraction of the same DEF (51,708 against
47,091 fF over 44,856 nets, median net +15.9%), the cause of release 1.1's
21.5 ps gap in the hand-off check. Rules, corner, coupling threshold and via
resistances were the same. The router's extractor counts the cells' own M1
and M2 pins and obstructions as neighbours of the wires: one 10 um M2 wire
was 0.628 fF in both extractors over an empty area, and 1.414 against
0.627 fF over a row of scan flops. No setting of the router's extraction
matched sign-off net by net, so the grade's levels extract the final DEF
with sign-off's extractor, rules and via resistances (15af482):

================================ ========== ========== ==========
Net (partition)                  Flow (fF)  Sign-off   After
================================ ========== ========== ==========
``_08522_``                      0.867      0.530      0.530
``net2860``                      18.562     14.647     14.647
``clknet_leaf_124_clk``          6.102      5.097      5.097
all 599 clock nets               3,670.6    3,332.6    3,332.6
================================ ========== ========== ==========

The final report on that SPEF (``reports/final_timing.txt``) times each
gate input alone, as sign-off's timer does. Worst setup at SS on the
layout of record:

============================================= ====== ====== ========
Level, worst path                             Flow   Final  Sign-off
============================================= ====== ====== ========
partition, ``u_fma.s1_y[2]`` to ``s2_sum[21]`` +25.3  +36.4  +36.5
top, ``u_uniformity.head_q`` to the broadcast  +1.9   +9.9   +10.0
clock gate's enable
============================================= ====== ====== ========

"Flow" is the ECO stage's report on the router's own extraction, which the
routing and ECO stages still use. The hand-off check of the grade allows 2%
of the path plus 3 ps (15.9 ps on the partition's worst path, 28.9 ps
before); release 1.1's check keeps 4% plus 3 ps. The release partition's
final stage with the changed script gave the same files (final DEF md5
6c862636).

r56 and r57: sign-off of both grade levels
------------------------------------------

``signoff run signoff/tiu_lane_pair_1g2.toml -j 8 --record`` (r56):
SIGNOFF PASS, 28 checks, in about 15 minutes. A first start of it was stopped
within a minute, since release 1.1's top was still being signed off in r55.
``signoff run signoff/atacamite_tiu_1g2.toml -j 10 --record`` (r57): SIGNOFF
PASS, 30 checks, 35 minutes, levels passing against r56's report and frozen
proving release 1.1's ports, pins, pin order and outline.

.. code-block:: text

   tiu_lane_pair_1g2: setup_slack_ns=0.036498 hold_slack_ns=0.007799 power_mw=52.759
                      ir_drop_pct 0.448 synth_cells=35492 placed_cells 42779
   atacamite_tiu_1g2: setup_slack_ns=0.00997 hold_slack_ns=0.011392 power_mw=433.58
                      ir_drop_pct 2.144 synth_cells=29227 placed_cells 41471

Worst setup at SS by class in sign-off's reports (func mode), against the
plan's first-run figures (r51):

=========================================== ======= ======= ===============================================
Class                                       r51     r56/r57 Worst path in r56/r57
=========================================== ======= ======= ===============================================
Lane FMA stages                             +36.5   +36.5   ``u_fma.s1_y[2]`` to ``s2_sum[21]``
Bank arbiters into the SRAM pins            +62.2   +62.2   ``want_bank1_q[0]`` to the bank's ``addr_in[7]``
Instruction buffer read                     +462.3  +489.7  ``u_ibuf`` SRAM ``rd_out`` to ``head_instr``
Scalar FMA                                  +10.3   +18.1   ``u_scalar.u_fma.s1_y[13]`` to ``s2_sum[16]``
Uniform register file into scalar operands  +11.1   +14.3   ``entry_q[0][65]`` to ``operand_c_q[3]``
Front end's control                         +9.0    +10.0   ``head_q`` to the broadcast clock gate's enable
Spine hop, top to partition                 +12.0   +27.8   ``bus_data_q[124]`` to ``u_pair3/mr_data[124]``
Spine hop, partition to top                         +91.2   ``u_pair4/mq_valid`` to a queue clock gate
Memory port inputs (``credit_in_q``)        +13.6   +22.4   ``mem_rsp_data[4]`` to ``return_data_q[4]``
                                                            (``credit_in_q`` +45.3, 22.5 in release 1.1)
Top outputs                                 +165.5  +177.5  ``out_q[62]`` to ``mem_req_data[62]``
=========================================== ======= ======= ===============================================

r58: CI
-------

``.ci/run`` in a fresh clone of cc01aac with an empty HOME and an empty build
folder, beside r57 and the start of r59: passed in 24 min 36 s (flow 1,272
s, source checks 1,451 s, checks after the flow 194 s). Its own checks on
the grade: SLVT 14.2% (partition) and 24.9% (top), utilization 62.2% with the
channels at 19.6 and 19.7%, scan shift through 8 and 73 chains, reset X on
the RTL and both netlists, flat timing on the flow's extraction (SS setup
+9.7 ps, hold +26.5 ps; FF +173.6 ps, +7.8 ps), both levels' netlists
EQUIVALENT to the grade's RTL.

r59: make release
-----------------

``make release SIGNOFF_JOBS=10 THREADS=6`` in a fresh clone of 02eca88 with an
empty build folder, 69 min, exit 0. The top's record (d4277ef, which changes
only ``runs/signoff.csv``) was pulled into the clone while the partition was
being signed off, before the top's sign-off read it. The partition's
sign-off started at 12:35, five minutes before r57 ended, so two whole runs
overlapped for that long.

.. code-block:: text

   SIGNOFF PASS tiu_lane_pair_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atacamite_tiu_1g2: 31 passed; not applicable: antenna, rebuilt, faults
   SLVT share 14.2%, limit 28%: PASS
   SLVT share 24.9%, limit 28%: PASS
   SCAN_SHIFT PASS: 8 chains, longest 1347
   SCAN_SHIFT PASS: 73 chains, longest 1347
   FLAT func SS setup 9.7 ps hold 26.5 ps: PASS
   FLAT func FF setup 173.6 ps hold 7.8 ps: PASS
   equivalence of tiu_lane_pair_1g2: EQUIVALENT
   equivalence of atacamite_tiu_1g2: EQUIVALENT
   PASS setup func SS: +32.7 ps here, +36.5 ps at sign-off, difference -3.8 ps within -16.0 to +16.0
   PASS setup func SS: +9.7 ps here, +10.0 ps at sign-off, difference -0.3 ps within -11.9 to +11.9
   HANDOFF tiu_lane_pair_1g2: PASS, 23 items, 0 failed
   HANDOFF atacamite_tiu_1g2: PASS, 23 items, 0 failed

The reset X check passed on the grade's RTL and both netlists, utilization
and channel density passed, and the bands check found no partition wire on
the top's M6 bands. The final DEFs are those of r56 and r57 (md5 506d88e7
partition, 460b917f top).

What was not run
----------------

* ``make signoff-1.1`` as one command after the grade's changes to shared
  scripts: r53 rebuilt its layouts byte for byte, r55 signed off its
  partition (29 checks) and top (31 checks) again, and r60 (``make
  signoff-tiu_lane_pair_eco`` at 7b6c9bf) the change order's partition (30
  checks); the change order's top was not signed off again. ``make
  signoff-1.0`` was not run. The final-stage script changed after 7b6c9bf,
  behind a setting that only the grade's levels set.
* drc at the grade's levels read its default windows only.
* The plan's fallbacks were worked only in the review's scratch copies.
