r07: the partition's power grid, and the top's spine routing
============================================================

Scratch runs of the committed scripts, in worktrees with their own build
folders, from commit 54d0176 to c9666db. They decided the partition's grid,
the feed points of both drop analyses, the top's global-route adjustment and
the ECO stage.

Partition grid
--------------

Run r06 read 0.842% of static drop in the partition (limit 0.7%), fed over
all of its M6 pin shapes. A first trial put an M6 strap pair in every band
period and widened the M5 straps to 0.24 um, which the grid generator
refused (PDN-0114: M5 takes only 0.12, 0.216, 0.312 um and so on). The
second kept the M5 width and halved its pitch. Both levels then took the
finer grid (commit 77ec892):

============================== ================= =================
Partition                      r05 grid          finer grid
============================== ================= =================
M6 strap pairs                 every 6.144 um    every 3.072 um
M5 strap pairs                 every 5.4 um      every 2.7 um
Static drop, fed over M6 pins  0.842% (r06)      0.285% (trial)
SS setup, flow's final timing  +28.8 ps          +46.9 ps
FF hold, flow's final timing   +8.6 ps           +8.6 ps
Router DRC                     0                 0
============================== ================= =================

The plan has the partition fed where the top's M7 straps cross its M6 pins,
and the top under its bump pads, while both analyses had been fed over every
pin shape of their top layer. ``make power-sources`` now writes those points
from the final layouts (commit 2d8463d), and the whole partition run r08
reads its drop at them.

Top after the grid change
-------------------------

With the new partition abstract the top's routed setup at SS fell from
+8.9 ps to -101.4 ps (58 endpoints). Each stage of the top's run:

================================ ============ =============
SS setup WNS, layer adjustment   0.3          0.15
================================ ============ =============
Placement                        +49.0 ps
After the clock tree             +41.5 ps
Global route                     -488.0 ps    -258.1 ps
Repaired on global routes        -217.9 ps    -33.0 ps
First detailed route             -48.3 ps     -25.4 ps
Repaired on extracted wires      -101.4 ps    +10.2 ps
Overflow after the first pass    48,245       10,548
================================ ============ =============

The worst path runs from the uniformity unit's issue entry to the scalar
operand register. The layout tool's report of failing paths gave 106 um
between its ends, but 282 um of route (a detour of 2.65 times), and 254 ps of
wire delay against 35 ps on the best wires. The congestion report put the overflow in the spine
between x = 150 and 250 um, horizontal, up to 28 wires on 19 tracks. The
detailed router had cleared every such marker in r05, so the tracks are
there; the global route, told that only 70% of them were, detoured the
buses, and the detailed router followed its guides.

Tried and not taken:

* A placement density of 0.55 in place of 0.75, to spread the front end.
  It moved the overflow along the spine (9,171 markers) and reached only
  -170.3 ps on global routes. Stopped there.
* One more round of repair on the routed database at 0.3. It reached
  -62.4 ps on its own estimate, since sizing and buffers cannot take back
  a detour. Stopped there.

A layer adjustment of 0.15 at the top (commit c9666db) cured it, with no
router violation. The partition keeps 0.3. The ECO stage (commit 7806838)
runs no round on either level at c9666db, since both meet at both corners.
