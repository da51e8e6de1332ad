r31 to r37: release 1.0 from an empty build folder
==================================================

These runs build both revisions from the committed files in an empty build
folder and sign off every level with sign-off's release bars in one command,
``make -k release SIGNOFF_JOBS=12 THREADS=8``. ``make release`` is ``make
signoff`` with ``--release`` given to each of the four sign-off runs
(c0eb691): the layouts of both levels, the change order's ECO and its top,
the four whole sign-off runs one after another, then the own checks.

=== ===================================================================== ========
Run What                                                                  Commit
=== ===================================================================== ========
r31 ``make release`` from an empty build folder, cut off by a shutdown of  c0eb691
    the machine during the change order's top; its outputs were lost
r32 the RTL fix for the top's rtl check, laid out on a side branch and    side
    not taken                                                             branch
r33 ``make release`` from an empty build folder: SIGNOFF PASS at all      a85b38b
    four levels, every own check passed
r34 ``make release`` from an empty build folder, with the reserved-band   d401da9
    check on both revisions in ``make checks``: the release run of record
r35 partition drc on further seeds (``--only drc --seed N``)               d401da9
r36 ``make handoff`` on r34's build folder: not run                      
r37 CI from a clean clone with an empty HOME: passed, 18 min 19 s         d401da9
=== ===================================================================== ========

r31: cut off
------------

Started at c0eb691 in an empty build folder. The layouts of both levels and
of the change order came out byte for byte those of r16 (below), and the
partition, the top and the change order's partition had each said SIGNOFF
PASS with ``--release`` when the machine was shut down during the change
order's top. The build folder and the log went with the machine, so no
figure of r31 is used here; r33 repeats it in full.

r32: the RTL fix for the top's rtl check, laid out and not taken
----------------------------------------------------------------

The top's two units stand under ``[[retimed]]`` because sign-off's reading
numbers two unpacked bit arrays from the other end than synthesis names
their registers (see r23). The fix in the RTL was made on a side branch
(not on main) and carried as far as a routed top:

.. code-block:: text

   tiu_scalar.sv:      logic pend_valid_q [STAGES];  ->  logic [STAGES-1:0] pend_valid_q;
                       (and the argument of busy() to match)
   tiu_uniformity.sv:  logic record_valid_q [2][32]; ->  logic [31:0] record_valid_q [2];
   both top configurations: [[retimed]] removed

What was run on it, and what it gave:

* The equivalence checker proved the changed RTL equal to the base top's
  netlist of r16 (EQUIVALENT, 44 s, registers free), so the change is one of
  reading, not of function.
* Sign-off's bench on the changed RTL: 16 of 16 items.
* Synthesis of the changed top: 28,918 cells against 28,947. The netlist is
  not the same; packing only ``pend_valid_q`` already changes it, so the
  layout of record cannot be kept under the changed RTL.
* The top's whole flow on the new netlist, against r16, from the flow's own
  reports:

  ============================================ ============= =============
  Figure                                       r16           r32
  ============================================ ============= =============
  Register spread after the tree (SS)          21.9 ps       27.2 ps
  Register spread after routing (SS)           38.8 ps       74.3 ps
  Port registers, worst skew margin            -4.0 ps       -29.6 ps
  Hold buffers (a register)                    2,611 (0.25)  4,524 (0.44)
  Placed cells                                 41,031        43,243
  Cell area                                    7,082.5 um2   7,298.9 um2
  Flow setup WNS at SS                         +23.3 ps      +12.5 ps
  Flow hold WNS at FF                          +7.6 ps       +8.4 ps
  ============================================ ============= =============

Sign-off was not run on that layout. The change of 29 cells in synthesis
moved placement enough that the routed clock spread nearly doubled and the
hold repair grew by 73%; why the spread grows after routing (it does not at
the tree) was not analysed. With the release of the base revision already
signed off on the layout of record, and a new top layout needing the whole
sign-off of both top configurations again, the change was not taken: the
two units stay under ``[[retimed]]``, and the top's rtl check keeps its note
that 278 of 24,483 compare points rest on random simulation (r33, r34).

r33: make release at a85b38b
----------------------------

``make -k release SIGNOFF_JOBS=12 THREADS=8`` in a checkout at a85b38b with
``build`` linked to an empty folder: exit 0 after 5,698 s (1 h 35 min). Each
sign-off run wrote its own ``build/signoff/<configuration>``; the four took
about 680 s (partition), 1,618 s (top), 879 s (change order's partition) and
1,737 s (change order's top), by the time of their last check; the layouts,
the ECO and the own checks took the rest.

The layouts, md5 of the final DEF and GDS:

=================================== ============ ============
Layout                              DEF          GDS
=================================== ============ ============
partition ``tiu_lane_pair``         6c862636     e7b33e02
top ``atacamite_tiu``               84046d52     a7bdd246
change order's partition            7f33d242     b77e0575
change order's top (GDS merge only) (top's DEF)  705e1da7
=================================== ============ ============

The three DEFs are those of r16, r22 and r24, so the runs below judge the
layouts of record.

Sign-off's last lines at each level:

.. code-block:: text

   tiu_lane_pair --release
   PASS  drc          3 of 3 items passed, 427 s
           note: the deck ran on 39 of the die's 192 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiu_lane_pair: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults

   atacamite_tiu --release
   PASS  rtl          7 of 7 items passed, 852 s
           note: not a full proof: 278 of 24483 compare points rest on 20000
           random cycles (u_pair7/ur_data[0], u_pair7/ur_data[1], ...)
   PASS  drc          3 of 3 items passed, 1618 s
           note: the deck ran on 381 of the die's 1904 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS atacamite_tiu: 30 passed; not applicable: frozen, antenna,
           rebuilt, faults

   tiu_lane_pair_eco --release
   PASS  frozen       7 of 7 items passed, 150 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tiu_lane_pair_eco: 30 passed; not applicable: antenna,
           rebuilt, levels, faults

   atacamite_tiu_eco --release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS atacamite_tiu_eco: 30 passed; not applicable: frozen, antenna,
           rebuilt, faults

Figures from each run's ``report.json``:

================================ ============ ============ ============ ============
Figure                           partition    top          CO partition CO top
================================ ============ ============ ============ ============
setup, func SS (ps)              +36.25       +30.10       +36.19       +30.10
hold, func FF (ps)               +7.83        +7.03        +7.83        +7.03
setup, shift SS (ps)             +5,739.7     +625.5       +5,739.2     +625.5
power at TT, workload (mW)       50.017       410.61       50.012       410.57
static drop, worst rail          0.427%       2.032%       0.427%       2.032%
clock / port skew (ps)           19.9 / 8.0   36.1 / 11.4  19.9 / 8.0   36.1 / 11.4
lines, branches                  100%, 100%   100%, 100%   100%, 100%   100%, 100%
mutants caught, all / control    26 / 18      28 / 18      26 / 19      28 / 18
cells added / moved (ECO)                                  23 / 0
================================ ============ ============ ============ ============

Every figure equals that of r22 and r24 to r26 within the record check's
bounds (all record items passed). The surviving mutants: 6, 18, 23 and 27
(all logic) and 92 and 109 (control) at the partition, where 93 was set
aside by sign-off's rule and redrawn; 6, 18, 23, 27 and 92 at the change
order's partition, whose changed arbiter catches 109; 13 and 26 (all) and 97
and 100 (control) at both tops.

The change order's stage, inside the same command: the equivalence checker
proved the ECO netlist equal to the changed RTL (EQUIVALENT, exit 0, 12 s);
the supply-wiring check found 42,246 VDD and 42,762 VSS shapes as in the
start database; the partition LEF is the base revision's (``cmp``); the
bank-pin paths read, for func SS setup into ``addr_in``, +62.8 ps before and
+14.7 ps after the ECO, and for func FF hold +27.4 and +27.3 ps.

The own checks (``make checks``) at the end all passed: reset X on the RTL
and on both netlists; SLVT 2.1% (partition) and 21.6% (top) against 28%;
utilization 62.2% with bank channels at 21.6% and 19.3% against 25% and
their mouths at 25.2% and 23.3% against 40%; scan shift through the
partition's 8 chains and the top's 73 (longest 1,347); flat timing func SS
setup +30.1 ps, hold +24.1 ps, func FF setup +204.0 ps, hold +7.0 ps, shift
SS +625.6 / +24.1 ps and shift FF +774.4 / +7.0 ps, each with 736 drivers
without parasitics that have no load; the reserved M6 bands on the base
partition's DEF. At a85b38b ``make checks`` did not run the band check on
the change order's partition: run by hand on r33's DEF it printed ``PASS no
wire, via or pin on the reserved M6 bands``, and d401da9 adds it to the
check, which r34 runs.

r34: make release at d401da9, the release run of record
-------------------------------------------------------

``make -k release SIGNOFF_JOBS=12 THREADS=8`` in a checkout at d401da9 with
``build`` linked to another empty folder: exit 0 after 5,907 s (1 h 38 min),
the partition drc seeds of r35 running beside it on three cores. The seven
final DEF and GDS files have the md5 sums of r33, every sign-off line and
figure equals r33's (the checks print in another order), and each of the
four runs said SIGNOFF PASS with ``--release``: ``tiu_lane_pair`` 29
passed, ``atacamite_tiu`` 30, ``tiu_lane_pair_eco`` 30 and
``atacamite_tiu_eco`` 30. The ECO netlist was proved equal to the changed
RTL (EQUIVALENT, exit 0, 11 s). The own checks all passed, now with both
revisions' reserved bands:

.. code-block:: text

   python3 scripts/check_bands.py build/tiu_lane_pair/final.def
   37 bands, 592 of 1755 M6 tracks reserved
   PASS no wire, via or pin on the reserved M6 bands
   python3 scripts/check_bands.py build/change_order/tiu_lane_pair/final.def
   37 bands, 592 of 1755 M6 tracks reserved
   PASS no wire, via or pin on the reserved M6 bands

So one ``make signoff`` (as ``make release``) from an empty build folder at
one commit builds both revisions, ECO included, gives SIGNOFF PASS with
sign-off's release bars at every level, and passes every own check.

r35: partition drc over further seeds
-------------------------------------

``signoff run signoff/tiu_lane_pair.toml --only drc --seed N -j 3`` for
N = 11 to 28, each with its own output folder, on r33's partition GDS (md5
e7b33e02, the same as r22's and r34's): all 18 passed, 39 windows each, in
454 to 532 s. The map below places each window on a grid of 16 columns (west
to east) and 12 rows (south at the bottom) by the midpoint of the 2% and 98%
quantiles of its small shapes' centres (the median, as in the record of r22
to r30, gives the same cells). With the default seed and seeds 2 to 10 of
that record, 168 of the 192 windows have been read at least once over 28
seeds; the 24 dots were never drawn:

.. code-block:: text

   XX.XX..XXXXXX.X.
   .X.XX..XXX.XX..X
   XX.XX.XXXXXXX.XX
   XXXXX.XXXX.XX.XX
   XXXXXXXXXXXXX.XX
   ..XXXXXXXXXXXXXX
   .XXXXXXXXXXXXXX.
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXX.
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX

The draw is not uniform: the 312 windows of seeds 21 to 28 fell on 132
cells. Seeds 11 to 14 had also been run before the shutdown of r31; their
map then was the same. The change order's partition was read on the default
seed only, and the top on its default seed only.

r36: hand-off views
-------------------

Not run on r34's build folder, for lack of time. The hand-off target at
a85b38b built both revisions' views earlier on a build folder of the same
layouts (described in the integration notes); the layouts here are byte for
byte those.

r37: CI
-------

``.ci/run`` in a fresh clone of d401da9 with an empty HOME, started while
r34's last sign-off run (the change order's top) was still going: passed
in 18 min 19 s (1,099 s); ``ci-selftest`` 5 s, ``ci-flow`` 610 s.

What was not checked
--------------------

* drc reads sampled windows. The top's 1,904 windows were read 381 at a time
  on the default seed only (r33, r34, and each top run before); no further
  top seed was run. The partition's coverage over seeds is given in r35.
* The top's rtl check rests 278 of its 24,483 compare points on 20,000
  random cycles, with ``u_uniformity`` and ``u_scalar`` under
  ``[[retimed]]``; r32 is the attempt to remove that, not taken.
* lvs traces metal and vias to the cells' pins (the kit has no LVS deck),
  and treats the partitions as traced blocks at the top; the SRAMs are black
  boxes in drc and lvs, with typical timing views only.
* Power is from a workload run without cell delays, so glitch power is left
  out.
