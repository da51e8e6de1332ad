Integration notes
=================

Atacamite-TIU is one processing block of a shader core, delivered as a hard
block in ASAP7. The chip places 480 copies, four in each shader core. Each
copy takes decoded instructions from its fetch and decode neighbour on the
west edge, reaches memory through one credited port on the same edge, and is
configured through a slow register port on the east edge. These notes say
what the chip must provide and what it receives. The behaviour at the ports
is specified in the Interface, and the block's design in the Plan.

These notes describe release 1.2 as laid out at commit 6071fd3. Every level
was laid out again at c2262de with the router's M3 line-end rule and the
partition's obstructions beyond its outline (the plan, Power), after a
whole-die spacing check found gaps that the drc windows had not read. The
top is release 1.0's top after the front-end ECO of release 1.1 and the
register-port ECO, which leave macros, pins, power grid and clock tree as
they were. Run r94 signed off the four levels of this layout; figures below
that name an earlier run (r34, r39) are of the layouts before, and say so.
Timing through the SRAMs rests on their typical-only views and is an
estimate.

Outline and layers
------------------

The outline is frozen with the RTL.

================= ======================== =========== ==========================
Level             Outline                  Copies      Placed as
================= ======================== =========== ==========================
``atacamite_tiu`` 678.672 x 274.86 um      480         by the chip
``tiu_lane_pair`` 157.248 x 112.320 um     8 per block R0 (north row), MX (south)
================= ======================== =========== ==========================

The two rows of partitions face a 30.24 um spine through the middle of the
block. The block routes signals on M1 to M7 and carries its power mesh on M8
and M9, so the chip routes nothing across it. Its LEF closes every layer over
the whole outline.

Pins
----

Every signal pin lies on the west or east edge, next to the spine. The table
is the summary that ``scripts/pin_order.py`` writes from the top's final DEF
of release 1.1's top at 6071fd3 (``scripts/pin_order.py`` on
``build/front_end_eco/atacamite_tiu/final.def``, sha256 b04623f73185), the
same as for the layouts of r39. It is the same for the DEFs of releases 1.0
and 1.2, since the ECOs keep the pins. Positions count from the die's lower edge.

===== ===== ====== ======= ================= ============== ==================
Edge  Pins  Inputs Outputs From, to (um)     Span (um)      Layers
===== ===== ====== ======= ================= ============== ==================
west  345   214    131     121.014, 153.846  32.832         M4 173, M6 172
east  224   118    106     126.774, 148.086  21.312         M4 112, M6 112
===== ===== ====== ======= ================= ============== ==================

The north and south edges carry no signal pin. By interface, from the same
run's ``pins.csv``:

====== ======================================= ===== =================
Edge   Ports                                   Pins  From, to (um)
====== ======================================= ===== =================
west   ``in_``                                 67    121.014, 129.804
west   ``clk``                                 1     127.350
west   ``rst_n``                               1     129.948
west   ``mem_req_``                            130   127.542, 139.830
west   ``mem_rsp_``                            146   139.452, 153.846
east   ``scan_in``                             73    126.774, 145.014
east   ``scan_out``                            73    129.846, 148.086
east   ``reg_``, ``reg_clk`` included          77    132.918, 140.022
east   ``scan_en``                             1     140.214
====== ======================================= ===== =================

Neighbouring interfaces overlap a little where their M4 and M6 pins
interleave. ``pins.csv`` lists every pin with its edge, layer, centre and
order along the edge, and ``pins_summary.txt`` gives the span of every bus.
The generator fails on a pin that touches no edge, or more than one.

The partition's 409 signal pins are all on M5 on its south edge in its own
frame, from 0.828 to 156.588 um (partition DEF at 6071fd3, sha256
c861a050460e).
Only the top's wiring meets them.

Budgets
-------

A budget is the part of the cycle that the block leaves to the chip. It is
counted from the mean clock arrival at the block's registers, which the
hand-off constraints carry as a reference pin at that mean. For an input it
is the latest arrival after the clock edge, and for an output the time that
the chip's path needs before its capturing edge. The figures are those of
the written constraints (``atacamite_tiu_func.sdc`` and
``atacamite_tiu_shift.sdc``).

=================================== ======== ============ ============
Ports                               Clock    func (ps)    shift (ps)
=================================== ======== ============ ============
``in_valid``, ``in_group``,         clk      365          365
``in_instr``, ``in_ready``
``mem_`` (all)                      clk      455          455
``rst_n``                           clk      455          455
``reg_`` (all), ``reg_rst_n``       reg_clk  2,250        2,250
``scan_in``, ``scan_out`` [71:0]    clk      100          2,500
``scan_in[72]``, ``scan_out[72]``   reg_clk  100          2,500
=================================== ======== ============ ============

Every hold budget (``-min``) is 0. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output sees 4 fF, and the chip must stay
within those. ``scan_en`` has no budget, because case analysis holds it at
0 in func and at 1 in shift. In the constraints of release 1.1 the reference
pins are ``u_mem_arbiter.g_queue[4].g_entry[1].entry_q[60]$_DFF_P_/CLK`` for
``clk`` and ``u_reg_port.rdata_q[13]$_DFFE_PP_/CLK`` for ``reg_clk``, the
registers nearest the mean arrival at SS.

Every input goes straight to a register at the edge and every output comes
straight from one. The scan ports are the exception, because ``scan_en``
drives a buffer tree with no flop and each chain ends where stitching by
location put it.

Clocks
------

* ``clk`` runs at 909 ps in func and ``reg_clk`` at 5 ns. The two are
  asynchronous, and the chip needs no phase relation between them.
* The register port limits the ``clk`` period that may be used with the 5 ns
  ``reg_clk``: see the Interface, Clocks and resets.
* In shift both run at 10 ns.
* Setup uncertainty is 25 ps on ``clk`` and 100 ps on ``reg_clk`` in func,
  and hold uncertainty 8 ps on both.

The chip's tree must bring its registers that face the block to the block's
insertion delay. These are the latencies from each clock pin, midway between
early and late arrival, in the register-port ECO's timing reports of run
r92 (``build/reg_port_eco/atacamite_tiu/reports/eco_clock_final_func_SS.txt``
and ``_FF.txt``), measured with the ``BUFx2_ASAP7_75t_L`` that the
constraints put on each clock pin. The first column counts the top's own
flops, the second those of them that meet a data port.

=========== ====== ============================== ===============================
Clock       Corner Top registers, mean (range)    Port registers, mean (range)
=========== ====== ============================== ===============================
``clk``     SS     548.7 ps (522.0 to 570.4)      529.7 ps (522.7 to 563.0)
``clk``     FF     343.4 ps (323.6 to 360.4)      328.2 ps (325.7 to 354.9)
``reg_clk`` SS     73.6 ps (73.1 to 74.3)         73.6 ps (73.1 to 74.3)
``reg_clk`` FF     42.2 ps (41.7 to 42.9)         42.1 ps (41.7 to 42.9)
=========== ====== ============================== ===============================

The counts are 10,196 ``clk`` flops (372 on port paths) and 83 ``reg_clk``
flops (79 on port paths). The budgets count from the first column. The
Liberty views carry the minimum and maximum clock tree paths against the clock
pin's slew, without the driving cell, so a chip tool that reads them needs no
figure from this table. Every figure here and below is the same before the
register-port ECO (``eco_clock_base_func_SS.txt`` and ``_FF.txt`` of r92),
because the ECOs leave the clock tree as it was.

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

Each partition's flops sit behind its own clock pin and tree. The table gives,
from the same reports of r92, the latency at each partition's clock pin, that
plus the insertion delay in the partition's Liberty view (midway between its
minimum and maximum, at the slew on the pin), and the mean latency of the
top's flops that meet the partition's data pins, counted from that sum. Each
partition has 753 such flops.

========= ======== ============== ============ ======== ============== ============
Partition SS pin   SS pin + view  SS top flops FF pin   FF pin + view  FF top flops
========= ======== ============== ============ ======== ============== ============
u_pair0   390.4 ps 589.3 ps       -38.8 ps     267.8 ps 391.4 ps       -47.9 ps
u_pair1   397.6 ps 596.6 ps       -50.1 ps     274.1 ps 397.8 ps       -56.8 ps
u_pair2   367.6 ps 566.5 ps       -15.8 ps     250.1 ps 373.7 ps       -29.8 ps
u_pair3   361.4 ps 560.1 ps       -6.0 ps      244.3 ps 367.8 ps       -21.8 ps
u_pair4   390.4 ps 589.2 ps       -44.4 ps     267.8 ps 391.3 ps       -53.7 ps
u_pair5   397.6 ps 596.6 ps       -51.1 ps     274.1 ps 397.7 ps       -59.2 ps
u_pair6   367.7 ps 566.6 ps       -15.4 ps     250.1 ps 373.8 ps       -29.1 ps
u_pair7   361.4 ps 560.1 ps       -5.4 ps      244.2 ps 367.7 ps       -20.8 ps
========= ======== ============== ============ ======== ============== ============

The clock pins' latencies spread over 36.2 ps at SS (361.4 to 397.6 ps) and
29.9 ps at FF (244.2 to 274.1 ps). The top's flops next to every partition
are clocked at about the mean of the top's registers, so they run early
against that partition's own flops, by up to 51.1 ps at SS and 59.2 ps at FF
(``u_pair5``). A chip flow that times the block from its netlist with the
partitions' views must allow for both. The early arrival takes hold margin
from the paths into a partition and setup margin from the paths out of it.
The block's sign-off and its own flat timing check cover these paths, and
the top's Liberty views carry them inside their arcs.

Resets
------

Both resets are active low, ``rst_n`` synchronous to ``clk`` and
``reg_rst_n`` to ``reg_clk``. What each does alone, and its latency, is in the
Interface, Clocks and resets.

* **Memory.** The memory side must be reset with ``rst_n`` and must drop its
  work in flight: requests not yet performed, returns not yet sent and
  credits on either side. The block restarts its credit counts from zero when
  the core leaves reset, so a memory that kept its own counts would grant too
  few or too many credits, and a return in flight would reach a lane that no
  longer expects it.
* **Instruction stream.** Instructions taken before a core reset are dropped.
  The fetch and decode neighbour restarts its stream after the reset, with a
  block start for each group.
* **Register host.** An access that meets a ``reg_rst_n`` reset is abandoned
  and must be repeated. From the edge that samples ``reg_rst_n`` low, the host
  raises no request that the register side would sample before it leaves
  reset, because until it enters reset the register side can still
  acknowledge the old access. An access that meets a core reset is performed
  again by the block without help.
* **After power-up and scan.** Both resets must be applied after power-up and
  after scan shift, before functional use, in either order (Interface, Clocks
  and resets).

Memory and register port
------------------------

The memory must perform requests to one address in the order in which they
leave the port. Returns may come back in any order. A request leaves only
against a request credit, a return goes back only against a return credit,
and stores get no return. A return whose lane has no load in flight is
dropped and sets ``STATUS.return_error``. The formats, the tag and the credit
limits are in the Interface, Memory port.

The register port is a four-phase request and acknowledge on ``reg_clk``. The
host keeps ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while
``reg_req`` is high, drops ``reg_req`` after it sees ``reg_ack``, and starts
the next access only once ``reg_ack`` is low. Around a register-side reset
the rule under Resets applies as well. An unmapped address is acknowledged
and reads 0.

Supply
------

The block has one supply, VDD and VSS, at 0.7 V nominal. Its static drop is
held to the specification's 3% per rail, which we share as 0.7% inside each
partition and 2.3% across the top.

* The chip must place a bump of each rail every 40 um over the block, in
  both directions, centred on the block's M9 straps of that rail. VDD bumps
  sit on every other VDD strap, in rows from 20 um above the die's lower
  edge, and VSS bumps likewise on the VSS straps, in rows 20 um higher. Pads
  are 16 um.
* The top's analysis feeds each rail at points every 2 um along its M9 strap
  under each pad. Each partition is fed where the top's M7 straps, every
  10.752 um, cross its M6 power pins. ``make power-sources`` writes both sets
  of points from the final layouts.

The drops are those of sign-off's static analysis, from
``build/signoff/<level>/ir/VDD.log`` and ``VSS.log``: the partition's of r22
(as in r15), the top's of r25, with the partitions' power counted:

====================================== ============== ==============
Part                                   VDD            VSS
====================================== ============== ==============
Top, from the bump pads (r25)          1.99%, 13.9 mV 2.03%, 14.2 mV
Partition, from its feed points (r22)  0.43%, 3.0 mV  0.37%, 2.6 mV
Block, the two added                   2.42%, 16.9 mV 2.40%, 16.8 mV
Left of the 3% (21 mV)                 0.58%, 4.1 mV  0.60%, 4.2 mV
====================================== ============== ==============

The chip's own drop up to the bump pads (package, bumps and any chip grid
above them) must fit in the last row. The worst points of the two levels
need not coincide, so the sum is an upper bound. The top analysis took
413 mW at TT from the testbench's workload, the partitions included.

Scan and test modes
-------------------

The block has two modes. In func ``scan_en`` is 0, ``clk`` runs at 909 ps
and ``reg_clk`` at 5 ns. In shift ``scan_en`` is 1 and both clocks run at
10 ns (100 MHz). Both resets must be applied after shift, before functional
use.

There are 73 chains, each within one clock domain. Scan bits ``8p`` to
``8p+7`` are the chains of partition ``u_pair<p>``, bits 64 to 71 the top's
own ``clk`` chains, and bit 72 its ``reg_clk`` chain. The kit's scan flop has
only an inverted output, so a chain of odd length comes out inverted. The
lengths are those of ``reports/scan_chains.txt`` of each level:

=================== ======== ============================== ==========================
Chains              Clock    Lengths                        Inverted
=================== ======== ============================== ==========================
``8p`` to ``8p+7``  clk      1346, 1347, 1346, 1347,        ``8p+1``, ``8p+3``,
                             1347, 1346, 1347, 1347         ``8p+4``, ``8p+6``, ``8p+7``
64 to 71            clk      1274 (even), 1275 (odd)        65, 67, 69, 71
72                  reg_clk  83                             72
=================== ======== ============================== ==========================

The project's scan shift check shifted 256 bits through every one of the 73
chains of these layouts and read them out as expected
(``build/checks/scan_atacamite_tiu/scan_shift.log``).

Hand-off views
--------------

``make handoff`` builds the views of the four levels of release 1.2 from the
finished layouts in ``build/``, and fails if any view is missing or empty.
Each level has a folder under ``build/handoff/`` named after its sign-off
configuration. The views are not committed.

========================= ==========================================================
Folder                    Level
========================= ==========================================================
``tiu_lane_pair``         partition, base revision
``tiu_lane_pair_eco``     partition, change order
``atacamite_tiu_1_2``     top after both ECOs, with the base partitions
``atacamite_tiu_1_2_eco`` the same top with the change order's partitions
========================= ==========================================================

In each folder ``D`` stands for the design, ``tiu_lane_pair`` or
``atacamite_tiu``:

==================================== ==============================================
File                                 Content
==================================== ==============================================
``D.gds``                            the final GDS, partitions merged in at a top
``D.lef``                            outline, pins and obstructions
``D_SS.lib``, ``_TT``, ``_FF``       Liberty timing model of each corner
``D.v``                              the final netlist, partitions as instances
``D_SS.spef``, ``_TT``, ``_FF``      parasitics of the level's own wires
``D_func.sdc``, ``D_shift.sdc``      constraints of each mode, standing alone
``pins.csv``, ``pins_summary.txt``   pin order and the summary per edge
==================================== ==============================================

Every view is keyed on the content of its inputs, as the layout stages are,
so a second ``make handoff`` on the same layouts copies and writes nothing.
Stamps and logs stay in ``build/handoff/work/``. A few points about the views:

* The kit's SRAMs have no layout of their own, so the GDS holds them as empty
  cells of their LEF outline. Each top's GDS has the partitions of its
  revision merged in.
* A partition's LEF and Liberty views are copies of its abstract, which the
  top's sign-off of the same revision reads. The LEF leaves the top's
  reserved M6 bands open. Its obstructions also cover the rails and power
  vias that reach up to 23 nm past its north and south edges (the plan,
  Power), so a router that reads it keeps its spacing to them. The top's LEF is written from its final layout in the same way,
  with no band, and serves both tops.
* A top's Liberty view is written in a session of its own corner, from the
  flow's constraints (``flow.sdc``) without any driving cell, so that its arcs
  do not count the chip's clock driver, and with its revision's partition
  views. Those constraints leave ``scan_en`` free, so the view carries its
  setup arcs too. The top's views give no arc to ``in_instr[31:28]``, which
  intake ignores, nor to ``mem_req_data[127:81]``, which are tied to 0.
* The SPEF is the final layout's own extraction. The kit has one set of
  extraction rules, so the three corners carry the same file.
* Each SDC is the mode's constraints read on the extracted layout at SS with
  the clock tree built, and written back. It sources no file and names no
  folder of this machine, and every budget in it is a number against its
  reference pin. It keeps every exception but not its comment, so the
  reasons are in the committed constraints. The reference pin is the
  register nearest the mean arrival at SS, and lies a little off the mean at
  TT and FF (2.4 ps at FF on the partition of r34).

Hand-off check
--------------

``make handoff-check`` reads each level's views as an integrator would and
compares them with sign-off's report of the same layout
(``build/signoff/<level>/report.json``). It fails on a missing view, report,
figure or timing result, and on any line of the LEF, the pin order or a
timing result that it cannot read. For each level it checks:

* that the views are all there and belong to the level (GDS header, netlist
  module, Liberty library of each corner and its cell, SPEF design), and that
  no SDC reads another file;
* that sign-off judged the same layout, by the DEF's sha256 in the report;
* the timing of each mode and corner in a session of the layout tool
  (``scripts/handoff_timing.tcl``) on the handed-off netlist, SPEF and SDC
  with the kit's Liberty, and at a top also the partition's handed-off LEF
  and Liberty of the same revision, and no file of sign-off's. Every loaded
  net must carry parasitics;
* that the LEF's pins have the final DEF's names, directions, uses, layers and
  shapes, and its size the die's;
* that ``pins.csv`` lists every signal pin of the LEF once, with its
  direction, layers, centre and edge, in order along the edge.

Sign-off reports the worst setup and hold slack of each mode and corner
(``setup_slack_<mode>_<corner>_ns``, ``hold_slack_...``), each over every
check of its kind, ports included, and the mean clock arrival at the
registers (``clock_arrival_<clock>_<mode>_<corner>_ns``) from which its
budgets count. The check's worst slack must lie within these bounds of
sign-off's:

* 4% of the path's delay from startpoint to endpoint, and 3 ps more for the
  clock skew that even the shortest path sees, either way. The two do not
  share the extraction, since the handed-off SPEF is the layout tool's own
  and sign-off extracts the layout again with its own via resistances (10%
  less wire capacitance on the partition of r34). Nor do they share the
  timer's delay calculation. Both differences grow with the length of a
  path. The worst path of the change order's partition at SS (712 ps) comes
  out 21.5 ps lower here, 13.9 ps of it from the extraction and 7.6 ps from
  the timer.
* plus the distance between the arrival at the SDC's reference pin here and
  sign-off's mean arrival at that corner. Sign-off chooses its reference
  register again at every corner, on clock wires of its own extraction (its
  mean arrival of ``clk`` at the top is 10 to 12 ps later than here).
* plus, on the low side, the reference pin's window from early to late
  arrival when the worst path ends at an output port. The layout tool times
  the capture at an output from the reference pin's early arrival for setup
  and its late one for hold, and sign-off's timer the other way round, so
  such a path comes out lower here by up to that window (39 ps at SS and
  20 ps at FF on the partition of r34). Paths from the inputs are timed
  alike by both.

Uncertainty, derates, loads, drivers and case analysis are the same in both,
as the SDC carries them. An SDC without its uncertainties or derates raises
the partition's hold or setup slacks here above sign-off's by more than these
bounds.

On the layouts at 6071fd3 the check passed at all four levels (r94); its
largest setup difference was 33.1 ps below sign-off on the change order's
partition, within 49.8 ps, and 5.8 ps at the tops, within 34.7 ps. The table
below is from the earlier layouts: against sign-off's timing of the same
layouts, the check gave these worst slacks here and at sign-off, for the
partitions of r34 in both revisions and the top of r39 with the base
partitions:

================== ============ ==================== ==============
Level              Mode, corner Setup (ps)           Hold (ps)
================== ============ ==================== ==============
base partition     func SS      +28.2, +36.2         +23.4, +25.2
                   func TT      +196.3, +219.3 (o)   +16.7, +16.7
                   func FF      +240.8, +259.6 (o)   +8.7, +7.8
                   shift SS     +5705.9, +5739.7 (o) +23.4, +25.2
change order's     func SS      +14.7, +36.2         +23.4, +25.2
partition          func TT      +198.6, +219.3 (o)   +16.7, +16.7
                   func FF      +245.4, +259.8 (o)   +8.7, +7.8
                   shift SS     +5705.9, +5739.2 (o) +23.4, +25.2
top                func SS      +23.3, +30.1         +25.8, +24.2
                   func TT      +153.7, +152.6       +14.4, +13.2
                   func FF      +207.6, +206.7       +7.5, +7.0
                   shift SS     +622.4, +625.5       +25.8, +24.2
================== ============ ==================== ==============

(o) marks a worst path that ends at an output port (``scan_out``). Shift at
TT and FF, left out here, agrees as closely. Each level's full result stands
in ``build/handoff/work/<level>/check.txt``. The top with the change
order's partitions gave the same figures as the top with the base
partitions, here and at sign-off.

``make handoff-selftest`` runs the check on a level of three flops in
``tests/cases/handoff_check/``, first as it should be and then with one bad
input at a time, each of which must fail with its own message: a sign-off
slack below the hand-off's by 30 ps, a figure missing from the report, a
report of another layout, a timing result with a line the check cannot read,
a missing timing result, a loaded net without parasitics, a LEF pin moved, a
LEF pin of the wrong direction, a LEF statement the check cannot read, a pin
order on another layer, a Liberty view of another corner, an SDC that sources
a file, a missing Liberty view and a GDS that is not one.

Revisions
---------

Release 1.2 delivers two revisions, the base and the change order. They
differ only in the bank arbiters' priority term inside the partitions: under
the change, write-back wins a bank only when two or more write-backs wait,
and otherwise the oldest collector read wins (``eco/bank_priority.patch``).
Both tops carry the front-end ECO of release 1.1 (``eco/front_end.patch``)
and the register-port ECO (``eco/reg_port.patch``), which change no port. Ports, outline, pins, power grid and clock tree are
frozen, so the LEF, the pin table and the budgets hold for both revisions,
and the top's netlist, SPEF and SDC are the same file in both. The
partition's GDS, netlist, SPEF and Liberty change, and so do the top's merged
GDS and its Liberty views. The change sits behind the partitions' pin
registers. The views built on the layouts of r34 and r39 bear this out: the
change order's partition Liberty views have the same 409 pins and 813 timing
arcs as the base revision's at every corner, and the pin tables
(``pins.csv``) of both levels are the same file in both revisions.

Speed grade (release 2.1)
-------------------------

Release 2.1 runs ``clk`` at 0.833 ns at SS and is a drop-in for release 1.2:
the top's outline, ports, pins and pin order are release 1.1's, which the
sign-off of release 2.0's top proved against release 1.1's DEF, and release
2.1's top is release 2.0's after the register-port ECO, which keeps them
(both laid out at 6071fd3, signed off in r87 and r89). Its partition carries the change order's priority, and its top release
1.1's front end and the register-port patch. Everything else in these notes
holds, with these differences:

* The clock pin of the top sees the partitions' clock pins at 318.6 to
  340.1 ps at SS and 214.9 to 233.6 ps at FF, and the front end's flops next
  to the partitions at -5.8 to +23.1 ps (SS) and -22.3 to +3.1 ps (FF) from
  the partitions' pins plus their insertion delay
  (``build/atacamite_tiu_1g2/reports/clock_route.txt`` at 6071fd3).
* ``make handoff-grade`` builds the views of both levels under
  ``build/handoff/tiu_lane_pair_1g2`` and ``build/handoff/atacamite_tiu_2_1``,
  with the file names and kinds given above. Their SPEF is sign-off's own
  extraction of the final DEF, so an integrator's timing and sign-off's agree
  on the wires. ``make handoff-check-grade`` allows 2% of a path plus 3 ps.
* The budgets in absolute time are unchanged, so each port keeps 76 ps less
  of the cycle inside the block (plan, Speed grade).

Size parameter
--------------

``LANES_PER_PAIR`` is 2 in the delivered build, and a build with 1 is
accepted. The top's ports do not change with it, but only the even lanes
exist, ``CONFIG`` reads 8 in place of 16, the odd bits of ``GROUP_MAP`` read 0
and the lane throughput halves to eight thread-operations a cycle. The
outline is then smaller, and the chip must take it from that build's LEF.
Software should read ``CONFIG`` rather than assume sixteen lanes.
