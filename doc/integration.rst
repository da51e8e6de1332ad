Integration notes
=================

Atacamite-TIU is one processing block of a shader core, delivered as a hard
block in ASAP7. The chip places 480 copies, four in each shader core. Each
copy takes decoded instructions from its fetch and decode neighbour on the
west edge, reaches memory through one credited port on the same edge, and is
configured through a slow register port on the east edge. These notes say
what the chip must provide and what it receives. The behaviour at the ports
is specified in the Interface, and the block's design in the Plan.

The views below come from the layouts that ``make layout`` builds at commit
2a607c5 (run r16), rebuilt byte for byte at c43f650. Both levels pass
sign-off in both revisions (runs r22 and r25 for the base revision, r24 and
r26 for the change order). In the top's comparison with the RTL, two front
end units rest on random runs rather than a full proof (see the README).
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
is the summary that ``scripts/pin_order.py`` writes from the final DEF of r16
(``build/handoff/atacamite_tiu/pins_summary.txt``, DEF sha256 c804f6d25d97).
Positions count from the die's lower edge.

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
frame, from 0.828 to 156.588 um (partition DEF of r16, sha256 0f3dc48ae691).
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
0 in func and at 1 in shift. The reference pins are
``u_intake.accept_valid_q[0]$_SDFF_PP0_/CLK`` for ``clk`` and
``u_reg_port.wdata_q[12]$_DFFE_PP_/CLK`` for ``reg_clk``.

Every input goes straight to a register at the edge and every output comes
straight from one. The scan ports are the exception, because ``scan_en``
drives a buffer tree with no flop and each chain ends where stitching by
location put it.

Clocks
------

* ``clk`` runs at 909 ps in func and ``reg_clk`` at 5 ns. The two are
  asynchronous, and the chip needs no phase relation between them.
* In shift both run at 10 ns.
* Setup uncertainty is 25 ps on ``clk`` and 100 ps on ``reg_clk`` in func,
  and hold uncertainty 8 ps on both.

The chip's tree must bring its registers that face the block to the block's
insertion delay. These are the latencies from each clock pin, midway between
early and late arrival, in ``build/atacamite_tiu/reports/clock_route.txt`` of
r16, measured with the ``BUFx2_ASAP7_75t_L`` that the constraints put on
each clock pin. The first column counts the top's own flops, the second
those of them that meet a data port.

=========== ====== ============================== ===============================
Clock       Corner Top registers, mean (range)    Port registers, mean (range)
=========== ====== ============================== ===============================
``clk``     SS     540.8 ps (526.6 to 565.5)      536.8 ps (526.9 to 550.0)
``clk``     FF     337.7 ps (323.5 to 354.9)      337.9 ps (332.2 to 343.5)
``reg_clk`` SS     75.1 ps (74.4 to 75.8)         75.1 ps (74.4 to 75.8)
``reg_clk`` FF     43.1 ps (42.4 to 43.8)         43.1 ps (42.4 to 43.8)
=========== ====== ============================== ===============================

The counts are 10,196 ``clk`` flops (373 on port paths) and 83 ``reg_clk``
flops (78 on port paths). The partitions' flops sit behind each partition's
own insertion delay, which the top's tree balances: in the same report the
top's flops next to each partition lie from -47.6 to -2.3 ps at SS from that
partition's clock pin plus the insertion in its view. The budgets count from
the first column. The Liberty views carry the minimum and maximum clock tree paths
against the clock pin's slew, without the driving cell, so a chip tool that
reads them needs no figure from this table.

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
  and must be repeated. An access that meets a core reset is performed again
  by the block without help.
* **After scan.** Both resets must be applied after scan shift, before
  functional use.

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
the next access only once ``reg_ack`` is low. An unmapped address is
acknowledged and reads 0.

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

``make handoff`` builds the views of both levels of both revisions from the
finished layouts in ``build/`` and fails if any view is missing or empty:
the base revision's under ``build/handoff/L/``, the change order's under
``build/handoff/change_order/L/``. They are not committed.

==================================== ==============================================
File under ``build/handoff/L/``      Content
==================================== ==============================================
``L.gds``                            the final GDS, partitions merged in at the top
``L.lef``                            outline, pins and obstructions
``L_SS.lib``, ``_TT``, ``_FF``       Liberty timing model, one corner a session
``L.v``                              the final netlist, partitions as instances
``L_SS.spef``, ``_TT``, ``_FF``      parasitics of the level's own wires
``L_func.sdc``, ``L_shift.sdc``      constraints of each mode, standing alone
``pins.csv``, ``pins_summary.txt``   pin order and the summary per edge
==================================== ==============================================

``L`` is ``atacamite_tiu`` or ``tiu_lane_pair``. A few points about them:

* The kit's SRAMs have no layout of their own, so the GDS holds them as empty
  cells of their LEF outline.
* The partition's LEF is the abstract that the top was laid out against. It
  leaves the top's reserved M6 bands open. The top's LEF is written the same
  way, with no band.
* Each Liberty view is written in a session of its own corner, from the
  flow's constraints (``flow.sdc``) without any driving cell, so that its
  arcs do not count the chip's clock driver. Those constraints leave
  ``scan_en`` free, so the view carries its setup arcs too. The top's views
  give no arc to ``in_instr[31:28]``, which intake ignores, nor to
  ``mem_req_data[127:81]``, which are tied to 0.
* Each corner's SPEF is extracted as the flow's final stage extracts. The
  kit has one set of extraction rules, so the three corners carry the same
  wires.
* Each SDC is the mode's constraints read on the extracted layout with the
  clock tree built, and written back. It sources no file and names no
  folder of this machine, and every budget in it is a number. It keeps every exception but not its comment, so
  the reasons are in the committed constraints.

Revisions
---------

Two revisions are delivered, the base and the change order. They differ only
in the bank arbiters' priority term inside the partitions: under the change,
write-back wins a bank only when two or more write-backs wait, and otherwise
the oldest collector read wins (``eco/bank_priority.patch``). Ports, outline,
pins, power grid and clock tree are frozen, so the LEF, the pin table and the
budgets hold for both, and the top's netlist and SPEF do not change. The
partition's GDS, netlist and SPEF change, and the top's merged GDS with them.
The change sits behind the partitions' pin registers. The change order's
views, built by ``make handoff`` on the layouts of record (3 min 32 s), bear
this out: its partition's Liberty views have the same 409 pins and 813
timing arcs as the base revision's at SS and FF, and the pin tables
(``pins.csv``) of both levels are the same file in both revisions. The
change order's top views are written from the base top's database with the
changed partition's timing views; its netlist, LEF and SPEF are the base
revision's.

Size parameter
--------------

``LANES_PER_PAIR`` is 2 in the delivered build, and a build with 1 is
accepted. The top's ports do not change with it, but only the even lanes
exist, ``CONFIG`` reads 8 in place of 16, the odd bits of ``GROUP_MAP`` read 0
and the lane throughput halves to eight thread-operations a cycle. The
outline is then smaller, and the chip must take it from that build's LEF.
Software should read ``CONFIG`` rather than assume sixteen lanes.
