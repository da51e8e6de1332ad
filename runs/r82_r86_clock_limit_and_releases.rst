Register port's clock limit, releases 2.1 and 1.2 from a clean clone, and CI (r82 to r86)
=========================================================================================

=== ======================================================================= ========
Run What                                                                    Commit
=== ======================================================================= ========
r82 CI from a clean clone with an empty HOME                                66b09a2
r83 ``make release`` (release 2.1) from a clean clone, empty build folder   8a37dfc
r84 ``make release-1.2`` from a clean clone: the last level failed          8a37dfc
r85 ``make release-1.2`` from a clean clone, empty build folder             9215122
r86 CI from a clean clone with an empty HOME, beside r85                    9215122
=== ======================================================================= ========

The register port's limit on the ``clk`` period (Interface, Clocks and
resets) is worked out from reports that earlier runs wrote; no layout,
sign-off or test run was made for it. The figures below were read at
a8e6307 from the build folder of r68, r69, r77 and r79.

Crossing paths at SS
--------------------

Every path between ``clk`` and ``reg_clk``, in either direction, is in the
timing's ``path delay`` group, under the constraints' bound of one ``clk``
period. Sign-off lists the group's five worst paths in
``timing/func/SS/setup.rpt``. The delay with setup is the bound less the
slack:

.. code-block:: text

   atacamite_tiu_1_2 (r77), the same in atacamite_tiu_1_2_eco (r79)
   u_reg_port.wdata_q[1]  -> u_csr.access_wdata_q[1]   arrival 0.2484 setup 0.0350 bound 0.9090 slack 0.6255
   u_reg_port.wdata_q[29] -> u_csr.access_wdata_q[29]  arrival 0.2056 setup 0.0353 bound 0.9090 slack 0.6681
   u_reg_port.wdata_q[4]  -> u_csr.access_wdata_q[4]   arrival 0.2062 setup 0.0346 bound 0.9090 slack 0.6682
   u_reg_port.addr_q[5]   -> u_csr.access_addr_q[5]    arrival 0.2016 setup 0.0348 bound 0.9090 slack 0.6726
   u_reg_port.wdata_q[15] -> u_csr.access_wdata_q[15]  arrival 0.1994 setup 0.0346 bound 0.9090 slack 0.6750

   atacamite_tiu_2_1 (r69)
   u_reg_port.wdata_q[16] -> u_csr.access_wdata_q[16]  arrival 0.2473 setup 0.0360 bound 0.8330 slack 0.5497
   u_reg_port.wdata_q[12] -> u_csr.access_wdata_q[12]  arrival 0.2088 setup 0.0359 bound 0.8330 slack 0.5883
   u_reg_port.wdata_q[1]  -> u_csr.access_wdata_q[1]   arrival 0.2046 setup 0.0363 bound 0.8330 slack 0.5921
   u_reg_port.wdata_q[2]  -> u_csr.access_wdata_q[2]   arrival 0.2013 setup 0.0360 bound 0.8330 slack 0.5957
   u_reg_port.addr_q[7]   -> u_csr.access_addr_q[7]    arrival 0.2005 setup 0.0361 bound 0.8330 slack 0.5964

(flop names shortened by their ``$_DFFE_PP_`` suffix; times in ns). The
longest is 283.5 ps in release 1.2 and 283.3 ps in release 2.1. The request,
acknowledge, reset-status and read-data paths are not among the five, so each
is shorter; the limit counts the longest path for both directions.

Clock spreads over the top's registers at SS, from the ECO's clock reports
(r68, ``eco_clock_final_func_SS.txt``): ``clk`` 38.8 ps (release 1.2) and
40.1 ps (release 2.1), ``reg_clk`` 1.4 ps and 1.3 ps.

With the constraints' setup uncertainty of both clocks (100 ps and 25 ps),
the round trip is 732.2 ps and 733.0 ps, and (5 ns - round trip) / 4 is
1,066.9 ps and 1,066.7 ps. The Interface gives 1.06 ns.

r82: CI
-------

``.ci/run`` in a fresh clone of 66b09a2 with an empty HOME and an empty
build folder, nothing else running, default threads: passed in 21 min 5 s
(flow with the register-port ECO 1,033 s, source checks 1,215 s, checks after
the flow 205 s, run side by side).

r83: make release (release 2.1)
-------------------------------

``make release THREADS=8 SIGNOFF_JOBS=14`` in a fresh clone of 8a37dfc with
an empty build folder, nothing else running: exit 0 in 51 min 53 s. The final
DEFs of the grade's partition (506d88e7), release 2.0's top (460b917f) and
release 2.1's ECO top are byte for byte those of the working tree's r61 and
r63.

.. code-block:: text

   SIGNOFF PASS tiu_lane_pair_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atacamite_tiu_2_1: 31 passed; not applicable: antenna, rebuilt, faults
   reset_x: PASS (3 runs, none failed that is not listed as pending)      (RTL, and again on the netlists)
   SLVT share 14.2%, limit 28%: PASS
   SLVT share 24.9%, limit 28%: PASS
   SCAN_SHIFT PASS: 73 chains, longest 1347
   FLAT func SS setup 9.7 ps hold 26.5 ps: PASS
   FLAT func FF setup 173.9 ps hold 7.8 ps: PASS
   equivalence of tiu_lane_pair_1g2: eqcheck exit 0 (EQUIVALENT)
   equivalence of atacamite_tiu_1g2: eqcheck exit 0 (EQUIVALENT)           (release 2.1's ECO netlist)
   HANDOFF tiu_lane_pair_1g2: PASS, 23 items, 0 failed
   HANDOFF atacamite_tiu_2_1: PASS, 23 items, 0 failed

The record check passed at both levels (18 of 18 and 20 of 20 figures as in
``runs/signoff.csv``).

r84: make release-1.2, failed on a missing prerequisite
-------------------------------------------------------

``make release-1.2 THREADS=8 SIGNOFF_JOBS=14`` in a fresh clone of 8a37dfc
with an empty build folder: exit 2 after 77 min 52 s. The first three levels
passed with ``--release`` (``tiu_lane_pair`` 29, ``atacamite_tiu_1_2`` 31,
``tiu_lane_pair_eco`` 30 checks). The top with the change order's partitions
failed frozen, goals and record:

.. code-block:: text

   error run: frozen.start: there is no file build/front_end_eco/change_order/atacamite_tiu/final.def
   error eco_cells: this run measured no figure cells_added; ...
   fail measured: 1 recorded figures were not measured: eco_cells
   SIGNOFF FAIL atacamite_tiu_1_2_eco (not signed off): 28 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, faults

The frozen check's start, release 1.1's top with the change order's
partitions, was made only by ``front-end-eco-change-order``, which the
working tree had built earlier (r61) and the Makefile did not ask for. 9215122
makes it a prerequisite of that level's sign-off; goals and record followed
from the frozen check, which measures the cells added.

r85: make release-1.2
---------------------

``make release-1.2 THREADS=8 SIGNOFF_JOBS=14`` in a fresh clone of 9215122
with an empty build folder, beside r86 for its first 35 minutes: exit 0 in
117 min 54 s.

.. code-block:: text

   SIGNOFF PASS tiu_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atacamite_tiu_1_2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tiu_lane_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atacamite_tiu_1_2_eco: 31 passed; not applicable: antenna, rebuilt, faults

r86: CI
-------

``.ci/run`` in a fresh clone of 9215122 with an empty HOME and an empty
build folder, with ``THREADS=4 CI_JOBS=3`` beside r85: passed in 34 min 55 s
(flow with the register-port ECO 1,289 s, source checks 2,067 s, checks after
the flow 392 s).
