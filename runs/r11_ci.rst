r11: the CI command at ba65c46
==============================

``.ci/run`` ran at commit ba65c46 in a fresh worktree with an empty home
folder and an empty build folder, outside the project's home folder, so
sign-off's lock check had no lock to compare (N/A). Whole sign-off runs of
the partition and then the top used six of the machine's fifteen cores for
the whole time, so the figure is for a loaded machine.

.. code-block:: text

   check_flow PASS tiu_lane_pair
   check_flow PASS atacamite_tiu
   ci: 45 min 55 s
   rc=0

It ran the self-tests of the project's checks, sign-off's lock, design,
bench, mutants and coverage checks at both levels (SIGNOFF PARTIAL, every
item passed; the top's mutants took 898 s), both levels from synthesis to
GDS, the gate on the final reports, sign-off's early check on each placed
layout, the target and reserved-band checks, and the equivalence of each
level's last netlist with the RTL (proved at both levels, 23 s each). Its final DEFs of both levels are byte
for byte those of run r09.

At commit 8b1bfc9
-----------------

``.ci/run`` ran again at commit 8b1bfc9, after the RTL, grid and pending
changes of runs r12 and r13, in a fresh worktree with an empty home folder,
on an otherwise idle machine: 36 min 16 s, rc 0. Both gates passed
(``check_flow PASS`` at both levels), the equivalence checker proved both
final netlists, and the final DEFs of both levels are byte for byte those of
runs r12 and r13.
