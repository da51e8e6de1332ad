r03: first run of the CI command from a clean checkout
======================================================

``.ci/run`` ran at commit 080ab48 in a fresh worktree, with an empty home
folder and an empty build folder, on the shared machine (load about 7).

Result
------

The sign-off source checks ran at both levels. The testbench passed eight of
ten runs at both levels:

.. code-block:: text

   OPEN  bench        12 of 14 items passed, 78 s
           fail run/test=memory: BENCH FAIL, after: 12 misses
           fail run/test=murphi: BENCH FAIL, after: MISS script tests/cases/murphi.hex is missing
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_thread_ops_per_cycle=16 bench_uniform_ops_per_cycle=1
            bench_combined_uniform_ops_per_cycle=0.938 bench_combined_thread_ops_per_cycle=16

The flow then synthesized and placed both levels, and sign-off's early check
passed the partition. It failed the top:

.. code-block:: text

   fail input_delay/func: 2 inputs have no set_input_delay: scan_in[70], scan_in[71]

The run took 11 min 39 s until it stopped there.

Diagnosis and fixes
-------------------

* The scan ports had grown from 71 to 73 bits, and the top's constraints still
  looped over 70 chains on ``clk``. Fixed in d2402b3.
* Sign-off read the partition's views from the wrong folder, and the flow
  wrote no typical-corner view, which the top's early check needs. Fixed in
  d2402b3 and 90e27ec.
* The memory run's fourth case read the lanes' counts 13 cycles before the
  last lane reached the window (a trace showed every lane held exactly at the
  window). The case now waits 1,500 cycles, and the memory run passes
  (28a6531).
* The Murphi replay has no counterexample list yet; it stays in
  ``signoff/pending``.

r04: the flow at 90e27ec
------------------------

``make ci-early ci-targets`` in the same worktree at 90e27ec (the flow's
inputs are unchanged at f4402ec) placed both levels and passed sign-off's
early check at both (lock not applicable outside the project's home folder;
placement, exceptions, constrained and sdc passed) and the target check at
both levels (35 of 35 items in the partition, 25 of 25 at the top, the latter
after f4402ec pointed it at the partition's abstract LEF).

============================ ================ ================
Placed at SS, 909 ps         tiu_lane_pair    atacamite_tiu
============================ ================ ================
Synthesized cells            35,014           29,117
Placed cells (no taps)       37,054           37,006
WNS / TNS                    +29.4 ps / 0     +8.7 ps / 0
Hold, ideal clocks           -6.7 ps          +5.6 ps
Utilization                  59.1%            48.0% of the spine
SLVT share                   2.1%             11.0%
Longest scan chain           1,347            1,275
============================ ================ ================

The top's worst paths are in the scalar path's multiplier array (stage 2 of
its multiply-add); the partition's are in the lanes' multiply-adds. The
flow's part of the CI run (both levels, synthesis to the early checks and the
target check) took 8 min 47 s.
