r06: first whole sign-off of the partition
==========================================

``signoff run signoff/tiu_lane_pair.toml -j 6`` ran at commit b9925df on the
layout of run r05 (the flow's inputs are unchanged between ee67d52 and
b9925df), in a worktree outside the project's home folder, so the lock was
not compared. It took 33 min 30 s.

Verdict
-------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1687 s
           fail drop/VDD: 0.842 % (at most 0.7), 5.89 mV at clkbuf_5_11__f_clk (143.262, 74.25)
           note: static, with ideal supplies: VDD over its 54 pin shapes on M6; VSS over its 54 pin shapes on M6
   FAIL  mutants      1 of 3 items passed, 2010 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           fail pending/control: nothing fails under the pending row *:mutants:control: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tiu_lane_pair: run once with --record, and commit it
   SIGNOFF FAIL tiu_lane_pair (not signed off): 24 passed; failed: mutants, ir, record;
           not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Every other check passed: placement, size, structure, design, equiv, lvs,
crossings, rtl, electrical, parasitics, corners, slack (36 items, every mode
and corner), grid, coverage, bench (13 items), power, routing, macros, drc
(39 of 192 windows; 18,450 markers in 13 rules that stock blocks also break),
exceptions, constrained, clocks, sdc and gatesim (20 items).

============================== =============
Figure                         Value
============================== =============
Setup slack (worst mode, corner) +38.0 ps
Hold slack (worst)             +8.7 ps
Synthesized cells              34,815
Cell area                      7,390 um2
Wire length                    285,719 um
Power (TT, workload)           49.8 mW
Static drop, VDD               0.842%
============================== =============

Diagnosis
---------

* IR drop. The worst point is a clock buffer near the east edge, at the
  height of the instruction buffer and the channel mouth, between two M6
  straps. The partition's M6 straps run at two band periods (6.144 um)
  between the reserved bands, and M5 carries the rest. At about 2.8 W/mm2
  (49.8 mW over 0.0177 mm2, the SRAMs' 21 mW included) that grid reads 0.84%
  against the partition's share of 0.7%. The fix is a denser grid where the
  bands allow it: M6 straps at every band period and wider M5 straps, with
  the drop fed as the plan says, at the top's M7 crossings. Not done yet.
* Mutants, all modules: 25 of 30 at b9925df, one short of 26. The survivors
  were in the partition's memory merge (``last_q``), the return buffer's
  seal and allocation, and two in the multiply-add (``zero_c`` in the
  subtract decision, one sum bit). The control draw passed, so its open
  item had to go. The bench's pressure run and exact counter checks came
  after this run (c09a33d).
* Record: the first run had no ``runs/signoff.csv`` to compare with; the
  record was then written with ``--record`` on the figures' checks.
