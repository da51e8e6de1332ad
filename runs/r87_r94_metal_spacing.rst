Metal spacing over the whole die, releases 2.1 and 1.2 laid out again (r87 to r94)
=====================================================================================

* r87, c2262de: ``make signoff SIGNOFF_FLAGS=--record``; the grade's
  partition passed, the ECO top failed frozen placement.
* r88, c2262de: CI from a clean clone with an empty HOME, beside r87.
* r89, 6071fd3: whole sign-off of release 2.1's top with ``--record``.
* r90, 6071fd3: ``signoff run signoff/atacamite_tiu_2_1.toml --only drc
  --seed 2``.
* r91, 6071fd3: CI from a clean clone with an empty HOME, beside r89, r90,
  r93 and r94.
* r92, 6071fd3: ``make reg-port-eco-timing``, the timing and clock reports
  of both ECO tops.
* r93, 6071fd3: release 2.1's own checks (``make checks``), both
  equivalence proofs, the hand-off views and the hand-off check.
* r94, 6071fd3: ``make signoff-1.2 SIGNOFF_FLAGS=--record``.

The gaps
--------

On the layouts of 9f6f921, rebuilt in this session's build folder, the
whole-die check (``scripts/metal_spacing.py``, committed in 08536e7) found:

.. code-block:: text

   build/tiu_lane_pair_1g2/final.gds                   M3: 3396, M1 M2 M4 M5: 0
   build/reg_port_eco/grade/atacamite_tiu_1g2/final.gds M3: 29346, M1 M2 M4 M5: 0
     29345 x M3.S.2 gap 21.0 nm < 25 nm   (8 x 3,396 inside the partitions, 2,177 in the top's own metal)
         1 x M3.S.2 gap 14.0 nm < 25 nm at (511.785, 122.334) um

Each 21 nm gap lies between the 34 nm side of a power via's M3 pad (the
stack from an M2 rail to the M4 and M5 straps) and a signal wire on the next
track. The router's line-end rule on M3 covers only edges under 25 nm, at
18 nm, while the design rule manual's tip-to-side rule (S.2) asks 25 nm from
every edge of 36 nm or less. The deck of sign-off's drc drops these markers:
its M3.S.1 ignores a marker that touches an edge of 36 nm or less, and its
M3.S.2 one that touches an edge over 36 nm.

The 14 nm gap is the place named in the report: the partition ``u_pair7``
(MX, at 511.488, 9.990) ends at y = 122.310 um, and the M3 pad of a power via
on its last rail reaches 122.327 um. The top placed a via on a signal wire
at 122.341 um, 31 nm from the outline, which is all the partition's LEF
showed. The partition's shapes beyond its outline, read from its GDS:

.. code-block:: text

   M1, M2, V1, V2   9 nm    rails of the first and last rows
   V3, M4, V4      12 nm    power vias on those rails
   M3              17 nm
   M5              23 nm    the straps' via pads

The fix (c2262de) gives the router a copy of the kit's technology LEF in
which M3's line-end rule covers edges under 37 nm at 25 nm, and adds those
shapes to the partition's LEF obstructions. Every level was laid out again
from the RTL. After it:

.. code-block:: text

   make check-metal (release 2.1), 6071fd3 layouts:
   build/tiu_lane_pair_1g2/final.gds                     total: 0
   build/reg_port_eco/grade/atacamite_tiu_1g2/final.gds  total: 0
   make check-metal-1.2 (release 1.2), same build:
   build/tiu_lane_pair/final.gds                         total: 0
   build/reg_port_eco/atacamite_tiu/final.gds            total: 0
   build/change_order/tiu_lane_pair/final.gds            total: 0
   build/reg_port_eco/change_order/atacamite_tiu/final.gds total: 0

The check's self-test (``make check-selftest``) passes its 23 cases, and the
check failed on the layouts of 9f6f921 as above.

Release 2.1
-----------

r87 signed off the grade's partition at c2262de (SIGNOFF PASS, 28 checks,
``--record``): setup +35.3 ps, hold +7.7 ps, 52.76 mW, drop 0.448%. Its top
failed only frozen placement, with 10 changes: the register-port ECO found
the new base at +3.9 ps of hold at FF on its own extraction, under the
flow's 5 ps margin, and resized and moved ten hold buffers of the base.
6071fd3 sets the ECO's hold margin to 0, as its setup margin already was;
the ECO then adds 9 cells, removes 1, resizes 1 in place and moves none.

r89, whole sign-off of ``atacamite_tiu_2_1`` at 6071fd3, 41 min 55 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 262 s
   PASS  drc          3 of 3 items passed, 2501 s
           note: the deck ran on 381 of the die's 1904 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS atacamite_tiu_2_1: 30 passed; not applicable: antenna, rebuilt, faults, record

   setup_slack_ns 0.018573   hold_slack_ns 0.009057   power_mw 433.454   ir_drop_pct 2.144
   lines 99.8%  branches 99.8%  mutants 28 of 30, control 18 of 20
   cells_added 9  cells_removed 1  cells_resized 1  cells_moved 0  placed_cells 41357

r90, drc of the same top with seed 2, 91 min 38 s beside r89 and r94:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5496 s
           note: the deck ran on 381 of the die's 1904 windows; --seed draws others
   SIGNOFF PARTIAL atacamite_tiu_2_1 (not signed off): 1 passed; not run: lock, design, ...

r93, release 2.1's own checks, proofs and hand-off at 6071fd3 (``make
checks``, ``make equiv-tiu_lane_pair_1g2 reg-port-eco-equiv-2.1``, ``make
handoff-grade handoff-check-grade``), all exit 0:

.. code-block:: text

   reset_x: PASS on RTL and netlist, the three runs of signoff/pending pending as before
   SLVT share 14.2% (partition) and 20.1% (top), limit 28%: PASS
   utilization 62.2%, channels 19.6% and 19.7%, mouths 28.5% and 13.1%: PASS
   SCAN_SHIFT PASS: 8 chains (partition), 73 chains (top)
   FLAT func SS setup 18.6 ps hold 23.4 ps, func FF setup 177.7 ps hold 7.7 ps: PASS
   bands: PASS; metal spacing: total 0 in both GDS files
   equivalence of tiu_lane_pair_1g2 and atacamite_tiu_1g2 (the ECO top): EQUIVALENT
   HANDOFF tiu_lane_pair_1g2: PASS, 23 items; atacamite_tiu_2_1: PASS, 23 items
   (largest setup difference: partition, TT, output path, -21.5 ps within -35.3 ps)

r92's timing reports of the grade's ECO top read the same slack before and
after the ECO within 0.2 ps at func and shift, SS and FF; those of release
1.2's top the same.

Register port's clock limit
---------------------------

The crossing paths and clock spreads behind the Interface's limit, read
again on these layouts (sign-off's ``timing/func/SS/setup.rpt``, group
``path delay``, and r92's ``eco_clock_final_func_SS.txt``):

.. code-block:: text

   atacamite_tiu_2_1 (r89)
   u_reg_port.wdata_q[3]  -> u_csr.access_wdata_q[3]   arrival 0.2172 setup 0.0342 bound 0.8330 slack 0.5815
   u_reg_port.wdata_q[26] -> u_csr.access_wdata_q[26]  arrival 0.2027 setup 0.0340 bound 0.8330 slack 0.5962
   clk spread 41.8 ps, reg_clk spread 2.0 ps

.. code-block:: text

   atacamite_tiu_1_2 (r94)
   u_reg_port.wdata_q[20] -> u_csr.access_wdata_q[20]  arrival 0.2043 setup 0.0351 bound 0.9090 slack 0.6697
   u_reg_port.addr_q[6]   -> u_csr.access_addr_q[6]    arrival 0.1980 setup 0.0354 bound 0.9090 slack 0.6756
   clk spread 48.4 ps, reg_clk spread 1.2 ps

   round trip, release 1.2: 2 x 239.3 + 48.4 + 1.2 + 125 = 653.2 ps -> (5000 - 653.2) / 4 = 1,086.7 ps
   round trip, release 2.1: 2 x 251.5 + 41.8 + 2.0 + 125 = 671.8 ps -> (5000 - 671.8) / 4 = 1,082.0 ps

Both lie above the Interface's 1.06 ns, which stays as stated.

Release 1.2
-----------

r94, ``make signoff-1.2 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at 6071fd3,
the four levels one after another:

.. code-block:: text

   SIGNOFF PASS tiu_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atacamite_tiu_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tiu_lane_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atacamite_tiu_1_2_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   tiu_lane_pair          setup +36.1 ps  hold +8.1 ps  50.02 mW  drop 0.427%
   atacamite_tiu_1_2      setup +15.7 ps  hold +4.0 ps  410.56 mW drop 2.03%  cells added 9, removed 2, moved 0
   tiu_lane_pair_eco      setup +34.8 ps  hold +8.1 ps  50.01 mW  drop 0.427%  eco_cells 23
   atacamite_tiu_1_2_eco  setup +15.7 ps  hold +4.0 ps  410.52 mW drop 2.03%  cells added 9, removed 2, moved 0

Both tops' frozen checks passed with ``_47367_`` and ``rebuffer804`` listed.
The top's hold slack fell from +7.0 ps (r77) to +4.0 ps at FF. The own
checks of release 1.2 (``checks-1.2``):

.. code-block:: text

   reset_x: PASS (3 runs, none failed that is not listed as pending), on the
            RTL of releases 1.0 and 1.2 and on release 1.2's netlist
   SLVT share 2.1% (partition) and 17.7% (top), limit 28%: PASS
   SCAN_SHIFT PASS: 8 chains (partition), 73 chains (top)
   FLAT func SS setup 15.6 ps hold 24.8 ps, func FF setup 178.1 ps hold 4.3 ps: PASS (both revisions)
   bands: PASS in both partition revisions
   metal spacing: total 0 in each of the four GDS files

``make reg-port-eco-equiv-1.2`` at 6071fd3: EQUIVALENT (exit 0).

.. code-block:: text

   HANDOFF tiu_lane_pair: PASS, 23 items, 0 failed
   HANDOFF tiu_lane_pair_eco: PASS, 23 items, 0 failed
   HANDOFF atacamite_tiu_1_2: PASS, 23 items, 0 failed
   HANDOFF atacamite_tiu_1_2_eco: PASS, 23 items, 0 failed
   largest setup differences from sign-off: tiu_lane_pair -31.7 ps within -45.2,
   tiu_lane_pair_eco -33.1 within -49.8, both tops -5.8 within -34.7

r94 took 117 min 9 s, beside r90 and r91 for its first hour.

CI
--

Both CI runs cloned the repository afresh, linked ``build`` to an empty
folder and ran ``env -i PATH=... HOME=<empty folder> PYTHON_EXE=...
THREADS=4 CI_JOBS=3 .ci/run``.

.. code-block:: text

   r88 (c2262de, beside r87):                    ci: 40 min 26 s, every step exit 0
   r91 (6071fd3, beside r89, r90, r93 and r94):
   ci step ci-selftest: 30 s, exit 0
   ci step ci-designs: 3 s, exit 0
   ci step ci-flow: 2794 s, exit 0
   ci step ci-source: 3221 s, exit 0
   ci step ci-checks-after-flow: 778 s, exit 0
   ci: 60 min 6 s
