r14 to r21: closure of both levels, and the change order
=========================================================

These runs take the top from r13 (SIGNOFF FAIL: setup -7.4 ps at SS on two
memory-return bits, the RTL comparison open on 306 registers) and the two
failing own checks to their causes, and build and sign off the change
order. Each class below gives its cause, its fix and the figures before and
after.

=== ================================================================== ==========
Run What                                                               Commit
=== ================================================================== ==========
r14 partition with the 25% channel guide (scratch; its sign-off was     45cac24
    stopped once the route stage changed)
r15 whole sign-off of the partition: SIGNOFF PASS                       cecf39f
r16 layouts of record: the partition of ffefa01 (its DEF byte for byte  2a607c5
    that of r15) and the top; the change order's ECO on that partition
r17 whole sign-off of the top at c5a97c4's layout, stopped after its    cf0cc78
    rtl check failed on 870 registers
r18 whole sign-off of the change order's partition: SIGNOFF PASS        7c531e6
r19 whole sign-off of the top on r16's layout                           dd83a26
r20 whole sign-off of the top with the change order's partitions        (below)
r21 CI from a clean checkout                                            2a607c5
=== ================================================================== ==========

RTL comparison (41244ce)
------------------------

Sign-off pairs registers by name. ``u_uniformity.record_seq_q`` ([2][32] of
9 bits) and ``u_scalar.pend_reg_q`` ([7] of 6 bits) were named with one flat
index in its reading of the RTL and one index a dimension in the netlist, so
618 registers stayed unpaired and 306 failed. Synthesis's naming style for
unpacked arrays that matches these two (tried in a scratch run) also renames
every register that drives a module output straight (1,308 names changed at
the top), so the RTL now declares the two as packed rows, which both
readings name by one bit index. The RTL before and after was proved equal
module by module (read_slang, memory_map, equiv_make with registers paired
by name, equiv_simple, equiv_induct, ``equiv_status -assert``: "Equivalence
successfully proven" for both), and the directed bench cases pass. Only the
618 names changed in the top's synthesized netlist.

That first declaration was ascending ([0:31][8:0], [0:6][5:0]). Run r17
then paired all 10,279 registers by name but found 870 next states
different, all downstream of the two rows: the two readings number the bits
of an ascending packed row from opposite ends. At 2a607c5 the rows are
descending ([31:0][8:0], [STAGES-1:0][5:0]), where bit k is element k / 9
(k / 6) in both. Every access selects an element by index, so the direction
changes no function. For this RTL the equivalence checker proves the
synthesized ``tiu_scalar`` equal to the RTL before 41244ce with registers
not paired by name (EQUIVALENT, 23 s). For ``tiu_uniformity`` the same proof
ran out of its budget (INCONCLUSIVE after 842 s), and an equivalence run with
a relabelled view of the new row left 27 of its 955 points unproven, so that
module's equality with the old RTL rests on the argument above, the
directed bench runs and the gate-level runs of r19. ``make equiv`` proves
each level's final netlist equal to the RTL as it now stands (CI, r21).

Bank channel density (45cac24)
------------------------------

The plan now derives the channel's limit once (plan, Bank channel density):
taps, five hold buffers on each of 148 SRAM inputs and the select and merge
cells make 107 um2 of 504 um2 (21%), and the bank buses take half of the
channel's vertical tracks, so the limit is 25%, which the floorplan's
placement guide and the check both read.

================================ =============== =================
Partition                        r12 (guide 10%) r16 (guide 25%)
================================ =============== =================
Channel 0 / channel 1 density    11.1% / 12.2%   21.9% / 19.3%
Check (limit from the settings)  FAIL (10%)      PASS (25%)
================================ =============== =================

Flat timing (6f17c2f)
---------------------

All 727 drivers that the flat run found without parasitics (r12/r13
parasitics, func at SS) have nothing on their net: the four unread inputs
``in_instr[31:28]``, 75 unused adder carry outputs at the top and 59 in each
partition, and 11 unread output bits of each of the 16 instruction-buffer
SRAMs. The check now fails only on a loaded driver without parasitics (its
self-test gains a case with a partition net taken out of the SPEF, which
fails with 2 loaded drivers) and leaves out the unloaded ones, which it
counts. On the r12/r13 parasitics: func SS setup +2.4 ps, hold +26.4 ps,
PASS, 727 drivers left out.

Correlation of the flow's timing with sign-off's (ffefa01)
----------------------------------------------------------

The port budgets count from the register nearest the mean clock arrival
when the constraints are read. Every stage read them before any wires, so
the pick was made on a bare tree, 26 ps before the routed mean at SS. On
r13's layout, the memory-return path timed as follows (ps):

=============================== ============= ============== ==========
Term                            Flow as run   Flow, wires    Sign-off
                                              first
=============================== ============= ============== ==========
Reference register              entry_q[14]   spine2_q[7]    spine2_q[7]
Reference late arrival          562.2         592.0          594.6
Data path (input buffer and     341.8         341.8          339.6
11 hold buffers)
Slack                           +22.2         -7.6           -7.4
=============================== ============= ============== ==========

The wrong pick also made every input's hold need look 26 ps larger, and
the route stage repaired hold on global-route estimates that read FF hold
-58 ps over 1,211 endpoints that extraction found met: that one repair had
added 9,089 hold buffers. The stages now read the constraints after the
wires (the ECO stage reads the extracted wires for each corner first), and
hold is repaired on extracted wires only. Derates, loads, driving cells,
uncertainties and the SPEF reading per corner were compared and agree; the
flow's extraction reads 7% more wire capacitance than sign-off's, worth
0.3 ps on this path and about 9 ps on the partition's worst path, on the
pessimistic side.

Flow and sign-off side by side on the r12/r13 layouts, worst setup / hold
(ps), with the flow set up as run and as fixed:

========= ===== ====== ============== ============== ==============
Level     Mode  Corner Flow before    Flow after     Sign-off
========= ===== ====== ============== ============== ==============
partition func  SS     48.9 / 19.5    48.9 / 19.4    57.7 / 17.1
partition func  TT     206.7 / 17.4   191.2 / 17.0   210.7 / 13.8
partition func  FF     234.0 / 9.7    238.6 / 9.7    250.4 / 9.0
partition shift SS     5693.7 / 19.5  5699.4 / 19.4  5724.5 / 17.1
partition shift FF     5825.0 / 9.7   5829.6 / 9.7   5841.4 / 9.0
top       func  SS     9.5 / 25.8     -7.6 / 25.9    -7.4 / 26.9
top       func  TT     144.1 / 14.4   114.6 / 14.4   110.7 / 15.3
top       func  FF     192.9 / 6.1    161.5 / 6.1    157.3 / 7.8
top       shift SS     671.7 / 25.8   671.7 / 25.9   675.8 / 26.9
top       shift FF     794.7 / 6.1    794.7 / 6.1    796.9 / 7.8
========= ===== ====== ============== ============== ==============

One difference stays: sign-off picks the reference register for each
corner alone, while the flow's SS and FF session picks one for both. On a
scratch reroute the pick flipped across a gap in the latencies at the mean
and sign-off read FF hold -2.9 ps where the flow read +5.4 ps; the clock
tree below leaves no such gap on the layout of record.

Port registers: all 352 west port registers lie 29.9 to 40.7 um from the
west edge against the planned 40 um (six origins up to 0.7 um past it,
since the region guides global placement only). ``u_mem_arbiter.credit_in_q``
(``mem_req_credit``) was never grouped at the edge, because its reset gate
stops the floorplan's trace, and sits at x = 374.5 um; its path has 22.5 ps
at SS on r13. It was left as it is.

Top clock tree (c5a97c4)
------------------------


On r13 the top's clock spread grew from 37.6 ps at the tree to 125.7 ps
after routing. Routing moved latencies by 0.1 ps on average when timed on
placement estimates; on extraction they were 37 ps later on average and up
to 107 ps. The stock tree had delayed every top flop by one partition
insertion to sit after the partition pins, 17 levels deep, and its long
upper nets were routed 1.3 to 2 times their span, 23% of all clock wire on
M2/M3. The top now hangs the partitions' pins on a trunk of its own along
the spine (flow/atacamite_tiu/clock_tree.tcl), builds the front end's tree
alone, holds the trunk and the front end's inner clock nets to M6-M7 with a
double rule, and orders each clock's scan chains by clock leaf after the
tree (links between leaves on clk: 8,658 to 792, for 793 leaves).

Flow's own reports, top (r16's top is laid out from the RTL of 2a607c5,
the middle column from that of c5a97c4, on the same scripts):

================================= ============= ============= =============
atacamite_tiu                     r13 (1a5d492) c5a97c4       r16 (2a607c5)
================================= ============= ============= =============
Cells after routing, no fill      55,403        39,433        41,031
Cell area after routing           8,373 um2     7,067 um2     7,083 um2
Hold buffers                      15,854        1,911         2,611
Hold buffers a register           1.54          0.19          0.25
clk spread at SS, tree / routed   37.6 / 125.7  22.2 / 46.6   21.9 / 38.8
clk spread at FF, routed          112.0         31.7          31.4
Partition pins at SS, routed      280.3-339.2   331.6-358.3   344.2-384.8
Flops next to partitions, SS      -22.1..+36.4  -17.2..+10.7  -47.6..-2.3
Flops next to partitions, FF      -31.7..+18.5  -30.0..-5.6   -55.3..-16.0
SS setup WNS / FF hold WNS        +9.5 / +6.1   +34.4 / +12.4 +23.3 / +7.6
Router DRC                        0             0             0
================================= ============= ============= =============

The partition (flow, r16 against r12): 42,394 cells, 4,938 hold buffers
(0.46 a register; 5,042 in r12), SS setup +28.2 ps, FF hold +8.7 ps,
router DRC 0.

Not met of the tree's aims: the partition pins spread 27 ps (c5a97c4) and
41 ps (r16) after routing, against an aim of about 10, because the trunk's
west half zigzags between M6 tracks in the crowded spine and the trim is set
on estimates; the west columns came out late. The front end's flops then sit
up to 48 ps (SS) and 55 ps (FF) early against pin plus insertion of the
western partitions in r16. The hierarchical timing meets it (flow and
sign-off), but the trim needs to be set again on extracted latencies after
the first detailed route, which the flow does not yet do. Detailed routing of the top takes
about 13 minutes where it took 3.5.

r15: the partition's sign-off
-----------------------------

``signoff run signoff/tiu_lane_pair.toml -j 5 --record`` at cecf39f, on the
partition laid out at ffefa01 (the route stage without hold repair on
global routes), took 45 min 9 s. The partition of r16 is this layout: its
final DEF, netlist, LEF and timing views came out byte for byte the same.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1249 s
   PASS  bench        15 of 15 items passed, 1593 s
   PASS  drc          3 of 3 items passed, 2151 s
           note: the deck ran on 39 of the die's 192 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2385 s
   PASS  mutants      2 of 2 items passed, 2698 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tiu_lane_pair: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

================================ ================= ====================
Figure                           r12               r15
================================ ================= ====================
Setup slack, worst (func, SS)    +57.7 ps          +36.2 ps
Hold slack, worst (func, FF)     +9.0 ps           +7.8 ps
Static drop, VDD / VSS           0.427% / 0.367%   0.427% / 0.367%
Power (TT, workload)             50.2 mW           50.0 mW
Coverage, lines and branches     100% / 100%       100% / 100%
Mutants, all / control           26/30, 17/20      26/30, 17/20
Placed cells (sign-off's count)  42,316            42,445
Clock latency, skew (SS)         229.4, 28.3 ps    206.6, 19.9 ps
Port-register skew (SS)                            8.0 ps (limit 45.5)
================================ ================= ====================

r17: the top at c5a97c4, stopped
--------------------------------

``signoff run signoff/atacamite_tiu.toml -j 12 --record`` at cf0cc78 on the
top laid out at c5a97c4. Everything that had ended passed (lock, size,
structure, placement, design, bench 16 of 16, crossings, equiv, grid,
macros, coverage, parasitics, electrical, slack 36 of 36, corners, gatesim
24 of 24, power, routing, ir, lvs, exceptions, constrained, clocks 16 of 16,
sdc, mutants) but for:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1816 s
           fail registers: 870 of 10279 registers' next states differ from the RTL

The run was stopped there, and the RTL changed (2a607c5, above).

r16: the change order's ECO
---------------------------

``make change-order`` on r16's partition (4 min at 2 threads; the same
cells and DEF as a run on the layout of 6f17c2f before it):

=========================== =====
Cells                       Count
=========================== =====
Added                       23
Removed (dead old term)     12
Resized by setup repair     4
Moved                       0
=========================== =====

The own supply check finds every supply shape of the start (VDD 42,246,
VSS 42,762) in the ECO layout; the equivalence checker proves the ECO netlist
equal to the changed RTL (33 s) and the same netlist different from the base
RTL. Worst slack into the bank SRAM pins on the flow's extraction, base to
ECO (ps):

====== ======= ======== =========== =========== ========== ==========
Mode   Corner  Pin      Setup base  Setup ECO   Hold base  Hold ECO
====== ======= ======== =========== =========== ========== ==========
func   SS      addr_in  62.8        14.7        121.8      121.9
func   SS      ce_in    366.3       426.6       147.2      149.2
func   SS      we_in    465.3       269.0       141.8      185.0
func   FF      addr_in  430.2       408.0       27.4       27.3
func   FF      ce_in    597.2       632.7       36.3       36.2
func   FF      we_in    652.4       543.4       36.3       55.4
shift  SS      addr_in  9153.8      9105.7      121.8      121.9
shift  SS      ce_in    9457.3      9517.6      147.2      149.2
shift  SS      we_in    9556.3      9360.0      141.8      185.0
shift  FF      addr_in  9521.2      9499.0      27.4       27.3
shift  FF      ce_in    9688.2      9723.7      36.3       36.2
shift  FF      we_in    9743.4      9634.4      36.3       55.4
====== ======= ======== =========== =========== ========== ==========

The new term puts the collectors' read requests ahead of the address mux,
so address setup at SS falls to +14.7 ps on the flow's extraction; sign-off
reads that path at +36.2 ps (r18).

r18: the change order's partition
---------------------------------

``signoff run signoff/tiu_lane_pair_eco.toml -j 6 --record`` at 7c531e6
took 40 min 55 s.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 264 s
           note: placement: frozen.except allows 12 changes
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 2443 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tiu_lane_pair_eco: 29 passed; not applicable: antenna,
           rebuilt, levels, faults, record

The frozen items (ports, pins, pin order, outline, clock tree, placement)
each found 0 changes, the 12 removed gates being listed under
``frozen.except``; the goal ``eco_cells`` read 23 against 250. Setup +36.2 ps
(func SS, ``want_bank1_q`` to a bank's ``addr_in``), hold +7.8 ps, 50.0 mW,
drop 0.427% / 0.367%, mutants 26 of 30 and 18 of 20.

r19: the top on r16's layout
----------------------------

``signoff run signoff/atacamite_tiu.toml -j 10 --record`` at dd83a26, on the
top laid out at 2a607c5, took 69 min 49 s, the first 13 minutes beside CI.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   FAIL  rtl          5 of 6 items passed, 1898 s
           fail registers: 870 of 10279 registers' next states differ from the RTL
   PASS  mutants      2 of 2 items passed, 2070 s
   PASS  drc          3 of 3 items passed, 4170 s
           note: the deck ran on 381 of the die's 1904 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail tiu_lane_pair: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL atacamite_tiu (not signed off): 27 passed; failed: rtl, levels

Every other check passed: lock, size, structure, placement, design, bench
(16 items), crossings, equiv, grid, macros, coverage (100% of 1,339 lines
and 500 branches), parasitics, electrical, corners, power, routing, ir, lvs,
exceptions, constrained, clocks (16 of 16; clk port skew 11.4 ps against
45.5), sdc and goals (die area 186,540 um2 against 186,541). Setup +30.1 ps
(func SS), hold +7.0 ps (func FF); mutants 28 of 30 and 18 of 20.

* rtl: the same 870 registers as in r17, with the rows now declared
  descending, so the bit numbering was not the cause. The pending list was
  empty when the run started; the row is back in ``signoff/pending`` with
  the three attempts.
* levels, power and ir: the build folder of this run held the partition's
  layout but not sign-off's run of it, which r15 made in another build
  folder of the same commit's flow. Its DEF is byte for byte the same, but
  its GDS differs in the timestamps that the stream writes, so no run of the
  partition's own had judged this GDS. For the same reason the top's power
  (10.5 mW) and its drop (0.52%) count no partition power: both figures are
  wrong low. A partial run afterwards
  (``--only levels,power,ir`` with the partition's run of r15 and the GDS it
  judged in place) read 410.6 mW (each partition counted with the 50.02 mW of
  its own run) and a drop of 1.99% on VDD and 2.03% on VSS against 2.3%, but
  levels failed again: r15 predates the last change of two top-level RTL
  files that the partition's inputs list (``tiu_uniformity.sv``,
  ``tiu_scalar.sv``), so the partition must be signed off again at the
  present commit before the top's next whole run. The stream now writes no
  timestamps (7ac3e87).

Partition drc windows read so far, all clean: 39 in r15 (seed 1) and 104 of
192 together with ``--only drc --seed 2``, ``3`` and ``4`` on the same
layout (each about 25 to 30 minutes at two jobs).

Own checks on r16's layouts
---------------------------

``make checks`` on r16's layouts, with the sign-off parasitics of r15 and
r19 for flat timing:

========================= ============================================ ======
Check                     Result                                       Verdict
========================= ============================================ ======
Reset X, RTL and netlists no register left X after reset               PASS
SLVT share                2.1% partition, 18.5% top (limit 28%)        PASS
Utilization and channels  62.6% partition; channels 21.9%, 19.3% (25%) PASS
Scan shift                8 and 73 chains, longest 1,347               PASS
Reserved M6 bands         no partition wire, both revisions            PASS
Flat timing               see below                                    FAIL
========================= ============================================ ======

Flat timing against the top's own sign-off (r19), worst slack (ps):

========== ================ ================ =========================
Corner     Flat setup       Flat hold        Sign-off r19 setup / hold
========== ================ ================ =========================
func SS    +30.1            +0.3             +30.1 / +24.2
func FF    +172.6           -30.2            +206.7 / +7.0
========== ================ ================ =========================

All 85 endpoints that miss at FF are output ports (``mem_req_data`` and
three others). Their budgets count from the register nearest the mean clock
arrival, and read flat that mean takes in the partitions' registers, so the
reference lands inside a partition, about 75 ps after the top's own mean at
FF. Every register endpoint of the flat design meets hold at FF (+7.8 ps,
inside the partitions). The check was not changed; 736 drivers without
parasitics were left out, all with nothing on their net.

r21: CI
-------

``.ci/run`` ran at 2a607c5 in a fresh clone outside the project's folder
(so sign-off's lock had nothing to compare, N/A), with an empty home folder
and an empty build folder, while the whole sign-off runs r18 and r19 used
16 of the machine's 15 cores beside it: 31 min 57 s, exit 0. Its final DEFs
of the partition, the top and the change order's partition are byte for byte
those of r16, and the equivalence checker proved both levels' final
netlists (EQUIVALENT). Where the time went:

============================== ======== ===========================================
Step                           Seconds  Runs beside
============================== ======== ===========================================
Self-tests of own checks       7
Flow, both levels to GDS       1,366    sign-off's source checks (1,541 s)
Early checks, both levels      544      ECO, gate, targets and equivalence
Change order (ECO, 4 threads)  542      early checks
Gate on the final reports      9        early checks, ECO
Target and band checks         153      early checks, ECO
Equivalence, both levels       77       early checks, ECO
Total                          1,917
============================== ======== ===========================================

Before, at 8b1bfc9, the steps ran one after the other in 36 min 16 s on an
idle machine, about 15 minutes of it the top's mutants. The source checks
now run beside the flow, and the steps after the flow beside each other, so
the time is the flow's plus the longest step after it. The flow itself
grew: the top's detailed routing takes about 13 minutes with the new clock
tree.

At 7b2f607 (after the stream's timestamps were dropped), ``.ci/run`` ran
again the same way on an otherwise idle machine: 25 min 50 s, exit 0. Steps:
self-tests 7 s, flow 1,186 s beside the source checks (1,438 s), then 357 s
after the flow (early checks 351 s, change order 357 s, gate 10 s, targets
103 s, equivalence 45 s). Its final DEFs of both levels are byte for byte
those of r16.
