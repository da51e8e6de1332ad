r38 to r45: release 1.1, the front end's ECO
============================================

Release 1.1 takes the front end's open RTL findings of release 1.0 into the
routed top by a functional ECO (``eco/front_end.patch``, the plan's Release
1.1). The partitions, their views, the macros, pins, power grid and clock
tree stay as released.

=== ===================================================================== ========
Run What                                                                  Commit
=== ===================================================================== ========
r38 ``make layout`` and ``make change-order`` in an empty build folder:   2d263e6
    release 1.0's layouts again
r39 the front-end ECO: trials of the queue read and of the register       f1b63c5
    match, the ECO, its timing before and after, its proof
r40 the whole sign-off of the four levels of release 1.1 with             761de6f
    ``--record``, and ``make checks``
r41 the top's drc on further seeds (``--only drc --seed N``)               761de6f
r42 the partition's drc on further seeds                                  9ecb94a
r43 ``make handoff`` and ``make handoff-check`` on r40's build folder     306a00d
r44 ``make release`` from a clean clone in an empty build folder          811a39f
r45 CI from a clean clone with an empty HOME                              7fa3388
=== ===================================================================== ========

r38: release 1.0 again
----------------------

The build folder of release 1.0 was gone with a restart of the machine, so
``make layout THREADS=8`` (9 min 53 s) and ``make change-order THREADS=8``
(2 min 57 s) rebuilt it at 2d263e6. The final DEFs are r34's byte for byte
(md5 6c862636 partition, 84046d52 top, 7f33d242 change order's partition).
The ECO below starts from this top.

r39: the front-end ECO
----------------------

The ECO runs the change order's scripts on the top (``flow/front_end_eco.mk``).
The only change to them: tracing the base layout's chains stops at a block's
scan pin, since the top's ports 0 to 63 are wired straight to the partitions'
chains (``flow/scripts/change_order_base.tcl``).

The first form of the patch read codes 6 and 7 of a request queue's pointer
as entry 0. Its ECO took 1,397 new gates for 48 register inputs, far past the
limit of 250 cells, so it was stopped during routing. Trials of each part of
the patch alone, stopped after the netlist patch (the summaries are in
``tools/README.rst``), found the cost in the queue read only: the packed
arrays and the group reset cost 0 and 1 gate. Synthesis of release 1.0 had
chosen entries 2 and 3 for the codes 6 and 7, which a choice that looks at
bit 2 of the pointer only where bit 1 is low reproduces exactly. With it the
patch costs no gate in the arbiter.

Sign-off's register match (``--only rtl``) on the ECO of that patch passed
with no ``[[retimed]]`` entry, but left 3 of 33,161 compare points to random
cycles (``u_skew_tracker.start_count_q[1]`` to ``[3]``, a sum of 16 bits). The
patch now writes that sum as a balanced tree, which synthesis maps to the same
netlist, and the check then proved every point (6 of 6 items, 59 s).

The ECO of the final patch, from the changed-cells report:

.. code-block:: text

   cells added    1
   cells removed  0
   cells resized  0
   cells moved    0
   added    _34081__eco25442                                 AND2x2_ASAP7_75t_L

   patch: 1 cells placed, 3 nets touched, 0 of them unwired
   before repair: setup wns 23.3 ps, hold wns 7.9 ps
   after repair: setup wns 23.3 ps, hold wns 7.9 ps (global routes)
   PASS the supply wiring of 2 nets is as in the start

The AND gate resets ``u_broadcast.group_q``. No flop was added or replaced,
so the scan chains and clock leaves are those of release 1.0. The
equivalence checker proved the ECO netlist equal to the patched RTL with
every unknown of the RTL to be matched by every value of the netlist
(``golden_x: free``, where release 1.0's top needed ``dont_care`` for the
queue read): EQUIVALENT in 11 s.

Timing before and after, by the layout tool's own timer on its extraction,
one mode and corner a session (``reports/eco_timing.txt``); the figures in
ps are the same before and after in every row:

===== ====== ======= ====== ============== ==================== ==================
Mode  Corner Setup   Hold   Clock spread   Spread of the port   Partition clock
                                           registers            pins
===== ====== ======= ====== ============== ==================== ==================
func  SS     23.3    26.1   38.8           23.2                 344.2 to 384.8
func  FF     204.4   7.9    31.4           11.3                 229.9 to 264.4
shift SS     622.4   26.1   38.8           23.2                 344.2 to 384.8
shift FF     773.1   7.9    31.4           11.3                 229.9 to 264.4
===== ====== ======= ====== ============== ==================== ==================

The clock tree is frozen, so the spread, the port registers' skew and the
partitions' clock pins did not move at all. Sign-off's own figures are in
r40.

Synthesis of the patched top no longer warns of the read past the queue's
end. It still warns that from power-up the cells give unknowns where the RTL
has a value, naming ``u_broadcast.group_q`` and 35 more, although
``group_q`` is now reset. Its runs draw the inputs, the register side's
reset among them. The project's four-state reset check on the patched
netlist (r40) finds every control output and partition input known from the
eighth cycle of reset on.

r40: sign-off of release 1.1
----------------------------

``make -k signoff-tiu_lane_pair signoff-atacamite_tiu_1_1
signoff-tiu_lane_pair_eco signoff-atacamite_tiu_1_1_eco SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` on r38's build folder with r39's ECO, one whole
sign-off run at a time, with up to three drc seeds of r41 beside it. The
configurations of the tops are new (``signoff/atacamite_tiu_1_1.toml`` and
``_eco``), so ``--record`` wrote their rows of ``runs/signoff.csv``. The
partition's rows came out unchanged. While the partition's run read the
bench, its new cases were being written; its bench passed, and r44 runs it
on the committed bench.

Sign-off's last lines at each level:

.. code-block:: text

   tiu_lane_pair --record
   SIGNOFF PASS tiu_lane_pair: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

   atacamite_tiu_1_1 --record
   PASS  frozen       6 of 6 items passed, 252 s
   PASS  rtl          6 of 6 items passed, 730 s
   PASS  drc          3 of 3 items passed, 3500 s
           note: the deck ran on 381 of the die's 1904 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS atacamite_tiu_1_1: 30 passed; not applicable: antenna,
           rebuilt, faults, record

   tiu_lane_pair_eco --record
   PASS  frozen       7 of 7 items passed, 179 s
   SIGNOFF PASS tiu_lane_pair_eco: 29 passed; not applicable: antenna,
           rebuilt, levels, faults, record

   atacamite_tiu_1_1_eco --record
   PASS  frozen       6 of 6 items passed, 270 s
   SIGNOFF PASS atacamite_tiu_1_1_eco: 30 passed; not applicable: antenna,
           rebuilt, faults, record

The register match of the top, with no ``[[retimed]]`` entry:

.. code-block:: text

   registers  10279 of 10279 registers' next states proved equal to the RTL
   macros     2160 of 2160 macro inputs proved equal to the RTL

The frozen check against release 1.0's routed top finds 0 changes in ports,
pins, pin order, outline, clock tree and placement, and the goal gives
``eco_cells`` 1 (at most 250). Release 1.0 and 1.1 at the top, from
sign-off's reports (r34 and r40):

=============================== ============= ============= =============
Figure                          1.0 (r34)     1.1, base     1.1, change
                                              partition     order
=============================== ============= ============= =============
setup, worst mode and corner    +30.097 ps    +30.097 ps    +30.097 ps
hold, worst mode and corner     +7.033 ps     +7.033 ps     +7.033 ps
power at TT, workload           410.61 mW     410.61 mW     410.57 mW
static drop, VSS                2.032%        2.032%        2.032%
synthesized cells of the top    28,939        29,035        29,035
compare points on random cycles 278           0             0
=============================== ============= ============= =============

Synthesis of the patched top has 96 more cells than that of release 1.0,
although the layout took only one: the two syntheses choose other gates for
the same functions, and the ECO keeps every gate of the layout whose signal
is proved equal. The flat timing across the levels, the four-state reset
check (RTL of both releases, and the netlist of release 1.1), the SLVT share,
utilization, scan shift through all 73 chains of the top and the reserved
M6 bands all passed (``make checks``, after 7fa3388 fixed the rule that
copies the patched RTL for the reset check).

r41: the top's drc over further seeds
-------------------------------------

``signoff run signoff/atacamite_tiu_1_1.toml --only drc --seed N -j 3`` for
N = 2 to 8, each with its own output folder, on the GDS of r39's ECO (md5
33537f3a), up to three side by side beside r40 and r44; the default seed is
r40's own drc. Each took 66 to 83 minutes and passed; none found a judged marker.
``runs/drc_windows.py`` places each window on the die's grid of 68 columns
and 28 rows by the midpoint of the 2% and 98% quantiles of its small shapes'
centres:

.. code-block:: text

   seed 1 (r40): 381 windows on 379 cells, 379 not read before,  379 of 1904 read
   seed 2:       381 windows on 376 cells, 179 not read before,  558 of 1904 read
   seed 3:       381 windows on 378 cells, 151 not read before,  709 of 1904 read
   seed 4:       381 windows on 381 cells, 125 not read before,  834 of 1904 read
   seed 5:       381 windows on 378 cells,  98 not read before,  932 of 1904 read
   seed 6:       381 windows on 381 cells, 101 not read before, 1033 of 1904 read
   seed 7:       381 windows on 379 cells,  84 not read before, 1117 of 1904 read
   seed 8:       381 windows on 379 cells,  81 not read before, 1198 of 1904 read

After seven seeds 1,117 of the 1,904 windows (59%) have been read, short of
the three quarters asked for. The draw is not uniform: the four rows of the
spine (the front end's cells) were read whole by the third seed, while the
partitions' area and the die's edges are drawn seldom, so each seed adds
fewer new windows. At about 80 new windows a seed, some four more seeds
would be needed. The map after seven seeds (north at the top, X read):

.. code-block:: text

   ...X..X.......X.............X..........X.............X..X....X..X...
   .X.XXXXXXXX..X.XXXXX..XXX.XX.XXXXX.X.XXXX.XXXXX.X.X.XXXXX.XXX..XXXX.
   .XXXX..XXX..X.XX.XX..XXXXX...XX.XXX..XXXXX..XX.XX.X.XXX..XXXX.XX..X.
   .XX.X.XX..X.XXX.XXXXXX.XX.XX.XX.XXXX.XXXXXX.X.....X...X.XX.....X.XX.
   .XXXXXX..X....X.XX..XXX..X.XXX.X..X...XX..XXXXX.XX.X..X..X.XX.X.X.X.
   .XXXXXXX..X......X.X.XX.XX.XX...XXXXX..XX.X..XX.X...XX.XX.X.XX.X.XX.
   ..XX.X....XXXXX.XX.X.....X.XXX.X......XXX...X..XX.XXXX.XX.X...X.XXX.
   X.XXX....X...XX..XXX.X..XX....X..X..XXX..XXXX.XX..X.XXXX.XX..X..X...
   ..XXXX..........XXX...XXX....X.XXXX...X...XXXXX..XXXX.XX..XXXXXX.XX.
   .XX.X.XX.XXXXX.X.X...XX.X...X..X.XXX...XXX..XXX.XXXXX..X..X.XXX.XXX.
   .XXX...XXX.XX.XXXXXXXXX.XX..X.X..XXX..XX...XX..XXXXX.XX.XXX...X..XX.
   .XXXXX.X.XXX...XXXXXXX.XX..XXX.XXXXXX.XX.XXXX.XXX..X..X.X...XX.XX.X.
   XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX
   XXXXX.XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX.XXXXXXXXXXXXXXX
   X.XXXXX.XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX.XX.XXXXXXXXXXXX
   XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX
   .X.X.X.XXXX...XXXX.XX.XXXXXX.XXX..X..XX..XXXXX.XXXXXX.X.X.XXXXX.X.X.
   .XXXX.XXX.XX..XX..X..XXXX...XXXX...X.XXXXX.XXX.X...X..X....X.XX.XXX.
   .XX.X..XXX....XXX.X.X.X.XXXXXX....X..X..X.X......X.X.XX..XXX.XXX.XX.
   .X...X..X.X..XXX..XX...X.X.X.X.XXXX.XX.XX.X..X..X.X.X.XX.XXXX..XXXX.
   .XX..X.X.XX.X.X.X.X..X.XX.XX..X.XXXXX...X.XXX....XX..XX...X.X..XX.X.
   .X.XXXXX..X...X..XXXXXXXXX.......XXXX......XX.XXX..XXX....X...XX....
   .XX.X..XX....X.X.X...XX....XX....XX.X.XXXX..XX...XXXX.XX..XX.XX.X.X.
   .X.X.XX.XXX.XXXXX.XXX..XX..XX.X...XXXXX.XX.XXXX.XXXXXXXX.XX.......X.
   .X.XX...XX.....X.XXX..XX.XX.X..XXX.XX..X...X...XX.X.X..X...XXXXXXXX.
   .XX.X.X.X.X.XX.XX.XX.XXX..XXXX....X..XXX....XX..XX..X.X.XX....XX..X.
   .XXXXXX.XX...XX..XXXX.XXX.X..XXXX.XX.XXX..X.XXX.XXX.XXXXX.XXXXXXXXX.
   ......X....X...................................X.....X..............

Seed 8 then added 81 windows, beside r44: 1,198 of the 1,904 windows (63%)
have been read over eight seeds, all clean.

r42: the partition's drc over further seeds
-------------------------------------------

``signoff run signoff/tiu_lane_pair.toml --only drc --seed N -j 2`` for
N = 29 onwards, one after another beside r44, on the partition's GDS of
release 1.0 (the change order's partition was read on its default seed
only). With the 168 windows that seeds 1 to 28 had read (the map of r35):

.. code-block:: text

   seed 29: 39 windows on 39 cells, 1 not read before, 169 of 192 read
   seed 30: 39 windows on 39 cells, 1 not read before, 170 of 192 read
   seed 31: 39 windows on 39 cells, 1 not read before, 171 of 192 read
   seed 32: 39 windows on 39 cells, 1 not read before, 172 of 192 read

Each of the four passed, in 703 to 766 s. Seeds 33 and 34 were stopped to
leave the cores to r44, since each seed now found only one window not read
before. 172 of the 192 windows have been read over 32 seeds, all clean; the
20 dots were never drawn:

.. code-block:: text

   XX.XX..XXXXXX.X.
   .XXXX..XXX.XX..X
   XX.XX.XXXXXXX.XX
   XXXXX.XXXX.XX.XX
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX
   .XXXXXXXXXXXXXX.
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXX.
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX

r43: the hand-off views and their check
---------------------------------------

``make handoff THREADS=4`` built the views of the four levels of release 1.1
under ``build/handoff/<level>/`` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF for each corner, a stand-alone SDC for each mode, pin order),
every rule keyed on content; a second call rebuilt nothing. ``make
handoff-check`` read each level's handed-off netlist, SPEF and SDC with the
kit's Liberty (and the partition's handed-off views at the top) in the
layout tool's timer, one session a mode and corner, and compared its worst
slack with sign-off's report on the same DEF. The top of the change order was
first compared with a timing-only sign-off run of its own, since r40's run
of that level had not ended; the figures below are the same.

========================= ====== ====================== ===============
Level                     Items  Setup, func SS, here   Result
                                 against sign-off
========================= ====== ====================== ===============
``tiu_lane_pair``         23     +28.2 against +36.2    PASS
``tiu_lane_pair_eco``     23     +14.7 against +36.2    PASS
``atacamite_tiu_1_1``     23     +23.3 against +30.1    PASS
``atacamite_tiu_1_1_eco`` 23     +23.3 against +30.1    PASS
========================= ====== ====================== ===============

The allowance is 4% of the worst path's delay plus 3 ps, and the offsets of
the constraints' reference pin (see the integration notes). The largest
difference is the change order's bank path, 21.5 ps within 32.6: the
handed-off SPEF carries about 10% more wire capacitance than sign-off's own
extraction (13.9 ps of it), and the two timers differ (7.6 ps). An
integrator who times the changed partition with the handed-off views sees
+14.7 ps at SS. Hold agreed within 1.6 ps at every mode and corner of the
top. The self-test fails on each of 14 bad inputs.

r44: release 1.1 from a clean clone
-----------------------------------

The first attempt, ``make -k release SIGNOFF_JOBS=10 THREADS=8`` in a fresh
clone of 9ecb94a with an empty build folder, passed the partition with
``--release`` (29 checks) and then stopped at the front-end ECO's timing
reports: their stamp read ``base.spef`` before any rule had copied it, a
prerequisite that r39's build folder had hidden. 811a39f adds it; ``make
front-end-eco`` and ``make handoff`` then ran from emptied report and
hand-off folders in r40's build, and ``make handoff-check`` passed again at
all four levels.

``make -k release SIGNOFF_JOBS=12 THREADS=8`` in a fresh clone of 811a39f,
with its build folder empty, started at 00:33 (beside the last drc seed of
r41 for its first 40 minutes) and ended without error after 104 min 24 s:

.. code-block:: text

   SIGNOFF PASS tiu_lane_pair: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults
   SIGNOFF PASS atacamite_tiu_1_1: 31 passed; not applicable: antenna,
           rebuilt, faults
   SIGNOFF PASS tiu_lane_pair_eco: 30 passed; not applicable: antenna,
           rebuilt, levels, faults
   SIGNOFF PASS atacamite_tiu_1_1_eco: 31 passed; not applicable: antenna,
           rebuilt, faults
   equivalence of atacamite_tiu: equivalence checker exit 0 after 9 s
   equivalence of tiu_lane_pair: equivalence checker exit 0 after 10 s
   HANDOFF tiu_lane_pair: PASS, 23 items, 0 failed
   HANDOFF tiu_lane_pair_eco: PASS, 23 items, 0 failed
   HANDOFF atacamite_tiu_1_1: PASS, 23 items, 0 failed
   HANDOFF atacamite_tiu_1_1_eco: PASS, 23 items, 0 failed

Each run was with ``--release``, and the record check (20 items at each top)
compared the figures with r40's rows of ``runs/signoff.csv``. Every own
check passed: the four-state reset check on the RTL of both releases and on
release 1.1's netlist, the SLVT share, utilization, scan shift through all 8
and 73 chains, flat timing (SS setup +30.1 ps, hold +24.1 ps; FF +204.0 ps,
+7.0 ps) and the reserved M6 bands on both partitions. The front-end ECO
added the same one cell, and the final DEFs and the top's GDS are those of
r38 to r40 byte for byte (md5 6c862636 partition, 7f33d242 change order's
partition, ed31da4a top, 33537f3a top GDS).

r45: CI
-------

``.ci/run`` in a fresh clone of 7fa3388 with an empty HOME, beside r40's
last sign-off run and two drc seeds of r41: passed in 28 min 43 s. The
commits after it change only records and documents, the figures of
``runs/signoff.csv`` and the drc map script, none of which CI reads.

.. code-block:: text

   ci step ci-selftest: 10 s, exit 0
   ci step ci-flow: 889 s, exit 0
   ci step ci-source: 1512 s, exit 0
   ci step ci-checks-after-flow: 824 s, exit 0
     ci step ci-gate: 7 s, exit 0
     ci step ci-targets: 66 s, exit 0
     ci step ci-equiv: 43 s, exit 0
     ci step ci-early: 327 s, exit 0
     ci step ci-change-order: 362 s, exit 0
     ci step ci-front-end-eco: 462 s, exit 0
   ci: 28 min 43 s

CI's front-end ECO added the same one cell, and its proof said EQUIVALENT.
The source checks now run on the top of release 1.1 (its patched RTL)
instead of release 1.0's.

What was not checked
--------------------

* The top's drc has not read three quarters of its windows (r41), and 20 of
  the partition's 192 windows were never drawn (r42). Both were read further
  afterwards (r46 and r49).
* Synthesis's warning that from power-up the cells give unknowns where the
  RTL has a value stays after the patch. Which 35 registers besides
  ``group_q`` it names was not found out; the four-state reset check covers
  what is seen after reset.
* The reviewed form of the patch was f1b63c5. Its two later changes (the
  comment of row 34 and the clearing loop of the sum tree) were not given
  to the review again; the netlist of both is byte for byte the same, and
  r40 and r44 ran the bench and the register match on the final form.
* The flat timing check ran on the base partition only, not on the change
  order's.
* The drc seeds of r41 ran on the GDS of r39's ECO. The trial's first drc
  seed (2) read a GDS written before the patch's sum tree, which has the
  same cells in the same places under one other instance name, and its
  windows are counted with the rest.
