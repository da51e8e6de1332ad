r02: first placements and the scan-enable bound
===============================================

Both levels were placed on their designed floorplans for the first time.
The partition placed at +59.6 ps (development RTL, not committed) with no
violation. The top placed at -150 ps and -5.6 ns TNS.

Diagnosis
---------

The top's worst paths were of three kinds:

* ``scan_en`` to the partitions' scan-enable pins. The flow's constraints
  bounded ``scan_en`` by one core cycle (909 ps). The partition's view
  carried 635 ps of that (its own buffer tree, 550 ps, and the SE setup),
  and the top needs about 400 ps from the east edge to the far partitions.
  ``scan_en`` is held by case analysis in both sign-off modes and changes
  only between shift and capture at 10 ns, so the one-cycle bound had no
  reason.
* Port registers placed away from the west edge, so the intake and memory
  budgets were spent on the spine.
* One 32-bit CSR counter spread along the spine.

Fix
---

* The flow's bound on ``scan_en`` became half a 10 ns shift cycle: 4 ns in
  the partition and 5 ns at the top (commit c0e3ec3).
* The registers that meet a data port through buffers alone are steered to
  the spine's end next to their edge during global placement.

Result
------

=========================== ========= ============
Top, placed at SS           Before    After
=========================== ========= ============
WNS                         -150 ps   +20.0 ps
TNS                         -5.6 ns   0
Worst path                  scan_en   scalar FMA multiplier, stage 2
=========================== ========= ============

The "after" figures are from the flow at commit 8cad7f7 in the working
build. Hold with ideal clocks was +5.4 ps.
