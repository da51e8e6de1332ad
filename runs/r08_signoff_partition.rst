r08: second whole sign-off of the partition
===========================================

``signoff run signoff/tiu_lane_pair.toml -j 6 --record`` ran at commit
2d8463d on the partition with the finer power grid (run r07), in the
project's own checkout, so the lock was compared. It took 40 min 6 s and
wrote the partition's rows of ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2006 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
           the direction perpendicular to the M1 length' at (116.83, 33.62) in
           tiu_lane_pair; stock blocks have none
           note: the deck ran on 39 of the die's 192 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2280 s
           note: static, with ideal supplies: VDD at the 504 points of power.sources;
           VSS at the 540 points of power.sources
   PASS  mutants      2 of 2 items passed, 2395 s
   SIGNOFF FAIL tiu_lane_pair (not signed off): 26 passed; failed: drc

Every other check passed. Against r06:

============================== ================ ================
Figure                         r06              r08
============================== ================ ================
Static drop, VDD               0.842% (pins)    0.427% (crossings)
Static drop, VSS                                0.367% (crossings)
Setup slack, worst             +38.0 ps         +56.9 ps
Hold slack, worst              +8.7 ps          +8.5 ps
Mutants, all modules           25 of 30         26 of 30
Mutants, control logic         16 of 20         17 of 20
Power (TT, workload)           49.8 mW          50.2 mW
Wire length                    285,719 um       286,665 um
============================== ================ ================

Diagnosis
---------

The one DRC marker lies inside an ``OAI21x1`` at (116.586, 33.48), where a
V0 cut meets M1 of another width. The router had been given M1 as its
lowest layer, and its M1 wire over the cell's pin changed the width there.
The deck reads only sampled windows, so more such places can exist. Signal
routing now starts at M2 at both levels, as the global route already did
(commit ba65c46), and run r09 signs off the partition on that routing.
