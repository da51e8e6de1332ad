r61 to r81: the register-port mend (releases 1.2 and 2.1)
==========================================================

After power-up or scan the register side's handshake could sit in its retry
state with leftover held fields (write flag, address, data, which have no
reset). The retry raised the request again as soon as the core's reset flag
and acknowledge were low, without asking whether the host still held
``reg_req``. After a short core reset the core left reset before the
register side's own reset took effect and served that request, so a write
that no host made landed in ``GROUP_MAP``, ``WINDOW``, ``MEASURE`` or
``STATUS`` and stayed after both resets. The waiting state with the request
flop low reached the retry state through the core-reset flag.

``eco/reg_port.patch`` sends the handshake from the retry state back to idle,
with the request low, when ``reg_req`` is low. A genuine retry always finds
``reg_req`` high, because ``reg_ack`` has not risen yet. The held fields keep
having no reset (design review row 10). The patch is taken into the routed
tops of release 1.1 (release 1.2, either partition revision) and release 2.0
(release 2.1) by the change order's ECO script (``flow/reg_port_eco.mk``).

=== ========================================================================= ========
Run What                                                                      Commit
=== ========================================================================= ========
r61 every layout rebuilt in an empty build folder, compared by md5            ed2ece0
r62 first register-port ECO on both tops                                      dc957d9
r63 the ECO again with its own setup margin                                   dc957d9
r64 the grade partition's whole sign-off                                      0fdbec7
r65 release 2.1's top, whole sign-off with ``--record``: frozen failed        abbbde3
r66 the unit bench and the four-state reset runs                              eb5222c
r67 equivalence of both ECO tops, and of release 2.0's top to the new RTL     7acea2d
r68 timing and clock figures before and after the ECO, by mode and corner     7acea2d
r69 release 2.1's top, whole sign-off with ``--record``                       839540c
r70 release 1.2's top, whole sign-off: levels failed                          839540c
r71 the change order's partition: no design file                              839540c
r72 release 1.2's top with the change order's partitions, stopped             839540c
r73 CI from a clean clone with an empty HOME                                  839540c
r74 release 2.1's own checks, hand-off views and hand-off check               839540c
r75 release 1.2's own checks and hand-off views                               839540c
r76 release 1.1's partition (base revision), whole sign-off                   839540c
r77 release 1.2's top, whole sign-off with ``--record``                       839540c
r78 the change order's partition, whole sign-off                              839540c
r79 release 1.2's top with the change order's partitions, with ``--record``   839540c
r80 release 1.2's flat timing check on r76 to r79                             839540c
r81 release 1.2's hand-off check at all four levels                           839540c
=== ========================================================================= ========

r61: every layout rebuilt
-------------------------

The build folder had been emptied. ``make -j2 THREADS=7 grade
front-end-eco-layout front-end-eco-change-order change-order-layout`` at
ed2ece0 (with the ECO rules of dc957d9 being written beside it) rebuilt every
level in 20 minutes. Every final DEF came out byte for byte the layout of
record:

==================================================== ========
Final DEF                                            md5
==================================================== ========
``tiu_lane_pair_1g2``                                506d88e7
``atacamite_tiu_1g2``                                460b917f
``tiu_lane_pair`` (release 1.0)                      6c862636
``atacamite_tiu`` (release 1.0)                      84046d52
``change_order/tiu_lane_pair``                       7f33d242
``front_end_eco/atacamite_tiu`` (release 1.1)        ed31da4a
==================================================== ========

r62 and r63: the ECO on both tops
---------------------------------

The base scan trace of the ECO stopped on the grade's top: setup repair had
put the kit's clock inverters (``CKINVDC``) on some shift paths, which the
trace took for buffers, so it counted an odd number of inversions. It now
counts them as inverters; the traces of release 1.0's layouts had none.

In r62 the grade top's repair round ran at the flow's 10 ps setup margin on
the router's extraction (+1.9 ps after the patch): it resized 58 cells and
moved 8 base cells on paths that sign-off had passed at +10.0 ps (r57), which
the frozen placement forbids. The ECO now takes a setup margin of its own (0
ps), so it repairs only what the patch breaks. r63:

=================================== ==================== ====================
                                    Release 1.2's top    Release 2.1's top
=================================== ==================== ====================
Cells added, removed                9, 1                 8, 1
Cells resized, moved                0, 0                 0, 0
Nets touched                        22                   18
Repair round                        none                 none
Router DRC after the ECO            0                    0
Supply wiring against the base      same (2 nets)        same (2 nets)
SS setup, hold (final report)       +23.3, +26.1 ps      +9.9, +26.7 ps
FF setup, hold (final report)       +212.5, +7.9 ps      +178.7, +11.0 ps
=================================== ==================== ====================

Release 2.1's final report reads sign-off's extraction, as the grade's final
stage does; release 1.2's the router's. The pin table (``pins.csv`` of
``scripts/pin_order.py``) of both ECO tops is the same file as release
1.1's.

r68: before and after, by mode and corner (``reports/eco_timing.txt``, on the
same parasitics as the flow's reports):

================ =================== =================== =================== ===================
Run              1.2 base            1.2 ECO             2.1 base            2.1 ECO
================ =================== =================== =================== ===================
func SS          +23.3 / +26.1       +23.3 / +26.1       +9.7 / +26.6        +9.7 / +26.7
func FF          +204.4 / +7.9       +204.4 / +7.9       +175.0 / +11.0      +175.0 / +11.0
shift SS         +622.4 / +26.1      +622.4 / +26.1      +549.9 / +26.6      +549.7 / +26.7
shift FF         +773.1 / +7.9       +773.1 / +7.9       +698.1 / +11.0      +698.1 / +11.0
clk spread SS    38.8                38.8                40.1                40.1
reg_clk spread   1.4                 1.4                 1.3                 1.3
================ =================== =================== =================== ===================

Setup / hold in ps; spreads in ps over every register of the clock.

r66: tests
----------

The unit bench of the register port (``tests/unit/reg_port``, ``make
check-reg-port``) starts the reset tree, the port and the register block from
every combination of their handshake flops and synchronizer stages (16,384
for each of six reset sequences: core first with one and four sampled lows,
and both together, at 0.909 and 0.833 ns) and from 8,000 random states with
random order and lengths, applies both resets and checks that the core serves
no access before the host's first and that every register reads its reset
value:

.. code-block:: text

   REG_PORT PASS: 106348 power-ups, seed 1, 1169828 register reads at the reset value, no core access before the host's first
   (release 1.2's and release 2.1's RTL copies, 26 s each)
   REG_PORT FAIL: 23413 of 106348 power-ups failed, seed 1, 5832 of 1169828 register reads wrong, 23413 with core accesses before the host's first
   (rtl/, without the patch: check-reg-port-selftest)

The four-state reset check now also runs the core-first order and both
resets together for one ``reg_clk`` cycle, and reads the registers after
reset. The run from time zero passes on the RTL and the netlists, and
together passes on the RTL. Three runs fail and stand in
``signoff/pending``:

* core first, on the RTL (with and without the patch): ``trk_hold`` is
  unknown for one cycle after a core reset of one sampled low, because the
  skew tracker's thresholds load ``WINDOW`` at the reset edge, before it
  holds its reset value. No lane has work in that cycle. This is not the
  register port's fault and was left as it is;
* core first and together, on the netlists (release 2.0's and release 2.1's):
  3,735 and 3,487 unknown control outputs. The register side's request flop is
  unknown until its own reset, and in four states the core's handshake takes
  that unknown into the registers. In two states the core serves nothing
  before the host's first access, as the unit bench shows.

r67: equivalence
----------------

The equivalence checker proved release 2.1's ECO netlist equal to its patched
copy (EQUIVALENT, 10 s) and release 1.2's to its own (EQUIVALENT, 10 s). As a
check that the proof sees the patch, release 2.0's netlist against release
2.1's copy is NOT-EQUIVALENT (exit 1).

r64, r65 and r69: sign-off of release 2.1
-----------------------------------------

``signoff run signoff/tiu_lane_pair_1g2.toml -j 8`` (r64) on the rebuilt
partition: SIGNOFF PASS, 29 checks, 21 minutes, with r56's figures (setup
+36.5 ps, hold +7.8 ps, 52.76 mW, drop 0.448%). Its report is the one that
the top's levels check reads.

``signoff run signoff/atacamite_tiu_2_1.toml -j 8 --record`` (r65) passed
29 checks in 45 minutes and failed frozen:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 255 s
           fail placement: 1 changes: _47533_ (removed)

The patch leaves one gate of the handshake's old next-state logic without
loads (``_47533_``, a NAND2 that fed the state and request flops' inputs),
and the ECO removes it. The configurations of both ECO tops now list that
gate under ``except`` with the reason (839540c); frozen alone then passed 7
of 7 at both tops. r69, the whole run again with ``--record``:

.. code-block:: text

   SIGNOFF PASS atacamite_tiu_2_1: 30 passed; not applicable: antenna, rebuilt, faults, record
   atacamite_tiu_2_1: setup_slack_ns=0.009975 hold_slack_ns=0.011392 power_mw=433.58
                      ir_drop_pct 2.144 synth_cells=29366 placed_cells 41478 eco_cells 8
   coverage lines 99.778 %, 1351 of 1354; not tiu_reg_port.sv:84, 85, 86
   mutants 28 of 30 caught, control 18 of 20
   rtl 10279 of 10279 registers' next states proved equal to the RTL

Setup, hold, power and drop are release 2.0's (r57) to the last digit
given. The three lines that the testbench never reaches are the new exit
from the retry state, which only a leftover state reaches; the unit bench
takes it.

r73: CI
-------

``.ci/run`` in a fresh clone of 839540c with an empty HOME and an empty
build folder, with ``THREADS=4 CI_JOBS=3`` beside r69's whole sign-off run:
passed in 37 min 15 s (flow with the register-port ECO 1,667 s, source checks
2,192 s, checks after the flow 360 s).

r74: release 2.1's own checks and hand-off
------------------------------------------

``make checks``, ``make handoff-grade`` and ``make handoff-check-grade`` on
r64's and r69's runs: SLVT 14.2% and 24.9%, utilization and channels as
release 2.0, scan shift through 8 and 73 chains, flat timing (SS setup +9.7
ps, hold +26.5 ps; FF +173.9 ps, +7.8 ps), the reserved bands clear, the
four-state runs as in r66. The hand-off check passed at both levels, 23 items
each:

.. code-block:: text

   PASS setup func SS: +9.7 ps here, +10.0 ps at sign-off, difference -0.3 ps within -11.9 to +11.9
   HANDOFF atacamite_tiu_2_1: PASS, 23 items, 0 failed
   HANDOFF tiu_lane_pair_1g2: PASS, 23 items, 0 failed

r70 to r72: release 1.2, first attempt
--------------------------------------

``signoff run signoff/atacamite_tiu_1_2.toml -j 8 --record`` (r70) passed 29
checks in 44 minutes (setup +30.1 ps, hold +7.0 ps, frozen 7 of 7, register
match 10,279 of 10,279, mutants 28 and 18, coverage 99.8%) and failed
levels, since no run of this session had judged the base partition's GDS:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail tiu_lane_pair: no run of its own has judged this GDS; see 'signoff help levels'

Without the partition's report, its power and drop were the top's alone
(10.47 mW, 0.52%). r71, the change order's partition, stopped at once: its
design file had not been made, since the rebuild of r61 asked for the
change order's layout only. r72 was stopped, since it rests on r71. The
partitions' sign-off runs come first in ``make signoff-1.2``; r76 to r79 ran
them in that order.

r75: release 1.2's own checks
-----------------------------

``make checks-1.2`` without the flat timing check (which needs r76 to r79),
and ``make handoff``: four-state runs as in r66 on release 1.0's RTL,
release 1.2's RTL and netlists (three pending rows), SLVT 2.1% and 21.6%,
utilization 62.2% (partition), scan shift through 8 and 73 chains, the
reserved bands clear in both partition revisions, every hand-off view of
the four levels built.

r76 to r81: sign-off of release 1.2
-----------------------------------

The four levels one after another with ``-j 14``, as ``make signoff-1.2``
orders them, and nothing beside them:

.. code-block:: text

   SIGNOFF PASS tiu_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (r76, 14 min)
   SIGNOFF PASS atacamite_tiu_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record           (r77, 28 min)
   SIGNOFF PASS tiu_lane_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults           (r78, 15 min)
   SIGNOFF PASS atacamite_tiu_1_2_eco: 30 passed; not applicable: antenna, rebuilt, faults, record       (r79, 28 min)
   atacamite_tiu_1_2:     setup_slack_ns=0.030097 hold_slack_ns=0.007025 power_mw=410.61 ir_drop_pct 2.032
                          synth_cells=29107 placed_cells 41113 eco_cells 9
   atacamite_tiu_1_2_eco: setup_slack_ns=0.030097 hold_slack_ns=0.007025 power_mw=410.57 ir_drop_pct 2.032

Setup, hold, power and drop are release 1.1's (r40). The register match
proves 10,279 of 10,279 registers, frozen passes 7 of 7 against release
1.1's top, and coverage misses the same three lines as in r69.

``make check-flat-1.2`` (r80) on these runs: base revision SS setup +30.1
ps, hold +24.1 ps, FF +204.0 ps and +7.0 ps; with the change order's
partitions SS setup +28.6 ps, the rest the same. The hand-off check (r81)
passed at all four levels, 23 items each, the largest setup difference being
21.5 ps on the change order's bank path within its allowance of 32.6 ps, as
in release 1.1.

What was not run: ``make signoff``, ``make release``, ``make signoff-1.2``
and ``make release-1.2`` as single commands from a clean clone (their steps
were run one by one in the working tree, r64 to r81), and ``make
signoff-1.1`` and ``make signoff-1.0``.
