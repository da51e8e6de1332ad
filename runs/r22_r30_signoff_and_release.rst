r22 to r30: both revisions signed off at both levels, and release runs
======================================================================

These runs sign off the partition and the top of both revisions on the
layouts of record, after the top's rtl check is settled, and run the own
checks on them. The layouts are those that ``make layout`` and ``make
change-order`` build from the committed files: rebuilt here in the build
folder of r16 at c43f650, every stage whose inputs' content had changed ran
again, and the final DEFs of the partition, the top and the change order's
partition came out byte for byte those of r16 (md5 6c862636, 84046d52 and
7f33d242). The GDS files were streamed again without timestamps (7ac3e87).

=== ================================================================== ==========
Run What                                                               Commit
=== ================================================================== ==========
r22 whole sign-off of the partition: SIGNOFF PASS                       c43f650
r23 the top's rtl check alone, with the two units under [[retimed]]     c43f650
    (scratch checkout, ``--only rtl``)                                  + edit
r24 whole sign-off of the change order's partition: SIGNOFF PASS        1e10154
r25 whole sign-off of the top                                           1e10154
r26 whole sign-off of the change order's top                            1e10154
r27 the own checks on these layouts and runs                            1e10154
r28 ``--release`` run of the partition: SIGNOFF PASS                    1e10154
r29 ``--release`` run of the top: FAIL on record alone                  1e10154
r30 ``--release`` run of the top                                        0ea00ee
=== ================================================================== ==========

r22: the partition
------------------

``signoff run signoff/tiu_lane_pair.toml -j 12`` in a checkout at c43f650,
25 min 12 s. Every figure equals r15's, and the record check compared 18
figures with ``runs/signoff.csv`` and passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 272 s
   PASS  rtl          6 of 6 items passed, 274 s
   PASS  drc          3 of 3 items passed, 1017 s
           note: the deck ran on 39 of the die's 192 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1078 s
   PASS  power        3 of 3 items passed, 1292 s
   PASS  ir           2 of 2 items passed, 1499 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiu_lane_pair: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults

Setup +36.25 ps (func SS), hold +7.83 ps (func FF), 50.02 mW at TT on the
workload run, drop 0.427% VDD and 0.367% VSS.

r23: the top's rtl check
------------------------

The top's rtl check had failed in r17 and r19 on 870 of 10,279 registers,
all in the cones of ``u_uniformity`` and ``u_scalar`` (576 of the 576 bits
of ``record_seq_q``, all of ``record_valid_q`` and ``seq_q``, the scalar
unit's operand registers and scoreboard, and what they reach in
``u_broadcast``, ``u_skew_tracker`` and ``u_mem_arbiter``). What was read:

* Sign-off's reading of the RTL (its read_slang script, run again by hand)
  and the synthesized netlist give ``u_scalar.pend_reg_q[36]`` the same next
  state, ``pend_reg_q[30]``, and yet the check lists bit 36 among those
  that differ, with bits 0 to 35 not. Its own folder lists 870 points as
  differing and 25 as undecided, and keeps no counterexample for the
  differing ones.
* Synthesis keeps every register and its polarity (``set_register_policy
  keep``, ``set_keep_registers``, ``-same_polarity``), and its log names two
  places where its netlist may take a value where the RTL has an X: a read
  of ``g_queue[0].entry_word`` past its six entries (``tiu_mem_arbiter``,
  line 99), and choices in ``tiu_broadcast`` whose arms agree while the
  select has no reset.
* The equivalence checker proves the final netlist a replacement for the
  RTL (``make equiv``; in CI at 7b2f607, on this DEF: EQUIVALENT, mode
  replace, registers free, not paired one to one).

The cause was not found before the runs below. Sign-off's settings provide
``[[retimed]]`` for registers that its comparison can't pair where another
proof stands, so both top configurations list ``u_uniformity.*`` and
``u_scalar.*`` there; what they feed rests on the check's random runs. On
r16's top (``--only rtl`` in a scratch checkout, 614 s):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 614 s
           fail pending/registers: nothing fails under the pending row
           atacamite_tiu:rtl:registers: remove the row
           note: not a full proof: 278 of 24483 compare points rest on 20000
           random cycles (u_pair7/ur_data[0], u_pair7/ur_data[1],
           u_pair7/ur_data[2] and 275 more)

Both pending rows were then removed (1e10154), and ``signoff/pending`` is
empty. This is a weaker check than a full proof for these two units, and it
is listed as such in the README.

The cause, read after r25 in sign-off's reading of the RTL (its read_slang
script run by hand, ``write_verilog`` after it): an unpacked array of bits
is numbered there from the other end. ``u_scalar.pend_valid_q`` (``logic
pend_valid_q [STAGES]``, 7 bits) is one 7-bit register whose bit 6 takes
``u_issue`` and whose bit k takes bit k + 1, so element 0 is bit 6; in the
synthesized netlist ``pend_valid_q[0]`` is element 0 (its D is ``u_issue``
and ``pend_valid_q[1]`` takes it). The check pairs registers by name, so
each name joins two different elements, and every next state that reads
them differs. A small probe in the same reader puts element [0][0] of a
``logic w [2][4]`` at bit 3 of word 0, so ``record_valid_q [2][32]`` is
read the same way. The two packed rows changed in 41244ce and 2a607c5 were
only part of it. In a scratch copy of the RTL that declares ``logic [STAGES-1:0]
pend_valid_q`` (and the function argument alike) and ``logic [31:0]
record_valid_q [2]``, the same reader gives bit 0 of ``pend_valid_q`` the
next state ``u_issue``, as synthesis names it; nothing else was run on that
copy. The fix is in the RTL, to declare these bit arrays packed and
descending as those rows are, and was not made in this session: it
needs the top laid out again and both levels signed off again. The
``[[retimed]]`` comment and reason in both configurations now say this
(after r30's commit, whose configurations differ from these in that text
alone).

r24: the change order's partition
---------------------------------

``signoff run signoff/tiu_lane_pair_eco.toml -j 12`` at 1e10154, 25 min
47 s, on the ECO layout that ``make change-order`` rebuilt (the same cells,
moves and DEF as r16's ECO: 23 added, 12 removed, 4 resized, 0 moved).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 315 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  drc          3 of 3 items passed, 1076 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tiu_lane_pair_eco: 30 passed; not applicable: antenna,
           rebuilt, levels, faults

frozen: ports, pins, pin order, outline, clock tree and placement 0
changes (the 12 removed gates under except). Goals: die 17,662 um2 (at most
17,663), eco_cells 23 (at most 250). Setup +36.19 ps at func SS, from
``want_bank1_q[0]`` to the bank SRAM's ``addr_in[2]``; hold +7.83 ps at
func FF; 50.01 mW.

r25: the top
------------

``signoff run signoff/atacamite_tiu.toml -j 12 --record`` at 1e10154, 52 min
22 s, on r16's top and the partition of r22.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 404 s
   PASS  power        4 of 4 items passed, 712 s
           note: each tiu_lane_pair counts with the 50.02 mW of its own run
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  clocks       16 of 16 items passed, 1222 s
   PASS  lvs          7 of 7 items passed, 1272 s
   PASS  rtl          7 of 7 items passed, 1620 s
           note: not a full proof: 278 of 24483 compare points rest on 20000
           random cycles (u_pair7/ur_data[0], u_pair7/ur_data[1],
           u_pair7/ur_data[2] and 275 more)
   PASS  drc          3 of 3 items passed, 3122 s
           note: the deck ran on 381 of the die's 1904 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atacamite_tiu: 29 passed; not applicable: frozen, antenna,
           rebuilt, faults, record

The rtl check's items: ports; 164 of 164 outputs proved; 7,367 of 7,389
registers' next states proved; clocks and resets of 7,385 of 7,385; 1,904
of 2,160 partition inputs proved; 0 differences in 64 random runs of 20,000
cycles. 2,890 of the 10,279 registers are thus not among those compared by
proof (the two listed units hold 4,054 registers), and they, the 22 that
stayed undecided and 256 partition inputs rest on the random runs alone in
this check.

================================ ================ ================
Figure                           r19 (dd83a26)    r25 (1e10154)
================================ ================ ================
Verdict                          FAIL (rtl,       PASS, 29 checks
                                 levels)
Setup, worst (func SS)           +30.1 ps         +30.1 ps
Hold, worst (func FF)            +7.0 ps          +7.0 ps
Power (TT, workload)             10.5 mW (no      410.6 mW
                                 partition power)
Static drop, VDD / VSS           0.52%            1.99% / 2.03% (limit 2.3%)
clk port-register skew (SS)      11.4 ps          11.4 ps (limit 45.5)
drc windows read                 381 of 1,904     381 of 1,904
================================ ================ ================

The power figure moved from r19's, so the run was made with ``--record``,
and ``runs/signoff.csv`` takes its 17 figures (only ``power_mw`` changed).


r26: the change order's top
---------------------------

``signoff run signoff/atacamite_tiu_eco.toml -j 12 --record`` at 1e10154,
56 min 14 s. The change order's top is the base top's layout and netlist
with the GDS merged again with the ECO partition (``make change-order-top``;
the partition's LEF is unchanged), timed with the ECO partition's views and
checked against the changed RTL.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 453 s
   PASS  gatesim      24 of 24 items passed, 740 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  lvs          7 of 7 items passed, 1390 s
   PASS  rtl          7 of 7 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 3362 s
           note: the deck ran on 381 of the die's 1904 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atacamite_tiu_eco: 29 passed; not applicable: frozen, antenna,
           rebuilt, faults, record

levels: ``build/signoff/tiu_lane_pair_eco/report.json says PASS`` (r24, on
the same GDS and changed RTL). Setup +30.1 ps (func SS), hold +7.0 ps (func
FF), 410.6 mW with each partition at the 50.01 mW of its own run, drop 1.99%
VDD and 2.03% VSS. The rtl check's items are those of r25. This was the
configuration's first run, so ``--record`` wrote its 17 figures.

Further drc seeds on the partition: ``--only drc --seed N`` for N = 5 to
10, each with its own output folder (about 18 min each at -j 3, beside the
whole runs), read 39 windows each, all clean. With r22's windows and seeds
2 to 4 of the last session, 147 of the 192 windows have been read over ten
seeds. The map below shows them on a grid of 16 columns (west to east) and
12 rows (south at the bottom), taken from the centre of each window's
shapes; X is a window read at least once:

.. code-block:: text

   XX.X...XXX....X.
   .X..X..XXX..X..X
   .X.XX.X.XX.XX.XX
   XX.X...XXX.XX.XX
   XXXXXXXXXX....XX
   ..XXXXXXXXXXXXXX
   .XXXXXXXXX.XXXX.
   .XXXXXXXXXXXXXXX
   XX.XXXXXXXXXXXX.
   XX.XXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX
   XXXXX.XXXX.XXXXX

The top's drc read 381 of its 1,904 windows in each of r25 and r26 (the
default seed); no further top seeds were run.


r27: own checks
---------------

``make checks`` at 1e10154 (4 min 57 s), on the layouts above and the
sign-off outputs of r22 and r25, and the band check on the change order's
partition DEF by hand (``python3 scripts/check_bands.py
build/change_order/tiu_lane_pair/final.def``). Every check passed:

=============================== ==================================================
Check                           Result
=============================== ==================================================
Reset X, RTL and netlists       PASS
SLVT share                      2.1% partition, 21.6% top (limit 28%)
Utilization, bank channels      62.2% partition; channels 21.6% and 19.3% (25%)
Scan shift                      8 chains (partition), 73 (top), longest 1,347
Flat timing, func / shift       SS setup +30.1 ps, hold +24.1 ps; FF setup
                                +204.0 ps, hold +7.0 ps; PASS at all four
Reserved M6 bands               PASS on both revisions' partition DEFs
=============================== ==================================================

Flat timing now counts the port budgets from the top's own registers
(a1ddd0a). Read flat, the reference register for ``clk`` had landed inside
``u_pair6`` (405.1 ps of latency at FF against 322.5 ps for the launching
top register), so 85 output ports missed hold by up to -30.2 ps while the
top's sign-off, which times them against its own registers, passed. The
check prints its references: ``clk`` on
``u_mem_arbiter.g_queue[7].g_entry[5].entry_q[4]`` (SS) and
``u_scalar.g_urf[56].value_q[31]`` (FF). The flat worst hold at FF, +7.0 ps,
equals the top's hierarchical figure in r25; the partitions' own worst,
+7.8 ps, is not the limit there. Its self-test gains a case whose
partitions are clocked three buffers late; that case's reference assertion
was run once against the check without the filter and failed
(``u_pair0/in_q/CLK``), and passes with it (``capture/CLK``).

r28 to r30: release runs
------------------------

``signoff run ... --release`` runs every check, and nothing may be open.
Each was given its own output folder, so that the levels check of the top
still reads the partition's whole run r22 in ``build/signoff``.

r28, the partition at 1e10154 (``-j 12 --release``, 25 min 7 s): SIGNOFF
PASS, 29 passed, with the same figures as r22; its report says release.

r29, the top at 1e10154 (``-j 12 --release``, 57 min 42 s): 29 checks
passed, and it said SIGNOFF FAIL on record alone:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 410.61, recorded as 10.473 (within 0.209)

That commit's ``runs/signoff.csv`` still held r19's power, since r25 was
recorded in a later commit, and the merge of r26's figures had then put the
old value back. 0ea00ee sets it to r25's 410.608 mW.

r30, the top at 0ea00ee (``-j 12 --release``, 59 min 44 s): SIGNOFF PASS,
30 passed, record included, with the figures of r25; its report says
release.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1852 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS atacamite_tiu: 30 passed; not applicable: frozen, antenna,
           rebuilt, faults

So the base revision passes release runs at both levels: the partition at
1e10154 (r28) and the top at 0ea00ee (r30), whose partition configuration,
design files and RTL are those of 1e10154. The change order's two levels
had no release run in this session.
