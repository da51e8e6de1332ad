r12 and r13: whole sign-off of both levels at 1a5d492
=====================================================

Commit 1a5d492 checks the partition's invariants only from the first reset
on (3786ef7) and gives the top's partitions M8 straps of their own
(1a5d492). ``make layout`` rebuilt only the top: the partition's
synthesized netlist came out byte for byte as before, so its layout is that
of run r09. Both runs used ``--record`` in the project's own checkout, so
the lock was compared.

Layouts
-------

The partition is unchanged from r09. The top, from the flow's own reports:

================================ =================== ===================
atacamite_tiu                    r09 (ba65c46)       r13 (1a5d492)
================================ =================== ===================
Cells after routing, no fill     56,096              55,403
Cell area after routing          8,442 um2           8,373 um2
Hold buffers                     16,389              15,854
SS setup WNS / TNS               +9.7 ps / 0         +9.5 ps / 0
SS hold                          +27.7 ps            +25.8 ps
FF setup                         +194.2 ps           +192.9 ps
FF hold                          +5.4 ps             +6.1 ps
Global-route congestion markers  707                 744
Router DRC                       0                   0
Clock insertion, SS mean         535.1 ps            549.0 ps
Clock spread at the registers    102.3 ps            125.7 ps
================================ =================== ===================

The top's flops next to each partition lie from -22.1 to +36.4 ps of the
partition's clock pin plus the insertion in its view at SS.

A scratch run of sign-off's static drop check on the same top layout (the
final DEF was byte for byte the same) read 1.998% on VDD and 2.041% on VSS,
fed under the bump pads, against 18.5% and 17.5% in r10.

r12: the partition
------------------

``signoff run signoff/tiu_lane_pair.toml -j 6 --record`` took 43 min 17 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tiu_lane_pair: 27 passed; not applicable: frozen, antenna,
           rebuilt, levels, goals, faults, record

================================ =============
Figure                           r12
================================ =============
Setup slack, worst (func, SS)    +57.7 ps
Hold slack, worst (func, FF)     +9.0 ps
Static drop, VDD / VSS           0.427% / 0.367%
Power (TT, workload)             50.2 mW, of it 39.6 mW in the SRAMs
Coverage, lines and branches     100% (768 lines), 100%
Mutants, all / control           26 of 30 / 17 of 20
Synthesized cells                34,815
Placed cells                     42,316
Utilization (sign-off's count)   62.2%
Wire length                      287,068 um
Clock latency, skew (SS)         229.4 ps, 28.3 ps
================================ =============

Not checked: the drc deck read 39 of the 192 windows that sign-off draws.
The SRAMs are black boxes (their LEF pins) in drc and lvs, and their timing
views are typical only.

r13: the top
------------

``signoff run signoff/atacamite_tiu.toml -j 8 --record`` ran at commit
2d6b0f7 on the layout above and took 81 min 46 s, most of it the drc deck.
It wrote the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 575 s
           fail setup/func/SS: -0.007401 ns (at least 0), mem_rsp_data[14] to
           u_mem_arbiter.return_data_q[14]$_DFF_P_/D; 2 of 22786 endpoints miss,
           by 0.01264 ns in all
   OPEN  rtl          5 of 6 items passed, 1983 s
           fail registers: 306 of 9661 registers' next states differ from the RTL
   PASS  drc          3 of 3 items passed, 4887 s
           note: the deck ran on 381 of the die's 1904 windows; --seed draws others
   SIGNOFF FAIL atacamite_tiu (not signed off): 27 passed; failed: slack;
           open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

The slack item's pending row was written while the run was going, after the
slack check had ended, so the run judged it as failed. Every other check
passed: lock, size, structure, design, placement, crossings, equiv, bench,
electrical, parasitics, corners, grid, macros, coverage, power, routing,
gatesim (22 items), ir, lvs, exceptions, constrained, clocks, sdc, mutants,
drc, levels and goals.

================================ =============
Figure                           r13
================================ =============
Setup slack, worst (func, SS)    -7.4 ps (two port bits)
Hold slack, worst (func, FF)     +7.8 ps
Static drop, VDD / VSS           2.00% / 2.04% (limit 2.3%)
Power (TT, workload)             412.9 mW, the partitions included
Coverage, lines and branches     100% (1,339 lines), 100% (500 branches)
Mutants, all / control           28 of 30 / 18 of 20
Synthesized cells                29,136 (307,526 with the partitions)
Wire length                      826,300 um
Clock latency, skew (SS)         551.0 ps, 114.5 ps
Port-register skew, clk (SS)     44.6 ps (limit 45.5 ps)
================================ =============

* Setup. The failing path runs from the memory-return port through its
  input buffer and twelve hold buffers (about 310 ps) to the return data
  register. The hold repairs after the clock tree, on global routes and on
  the routed wires each added some for the port's hold budget. The flow's
  own final timing read +9.5 ps worst at SS, so its ECO stage ran no round.
  Listed in ``signoff/pending``.
* The gate-level runs pass now that the partition's invariants wait for the
  first reset, and the drop passes with the partitions' own M8.
