Integration notes
=================

Atacamite-TIU is one processing block of a shader core, delivered as a hard
block of 678.672 x 274.86 um in ASAP7. The chip places 480 copies, four in each
shader core. Each copy takes decoded instructions from its fetch and decode
neighbour on the west edge, reaches memory through one credited port on the
same edge, and is configured through a slow register port on the east edge.
These notes say what the chip must provide and what it receives. The
behaviour at the ports is specified in the Interface, and the block's design
in the Plan.

Outline and layers
------------------

The outline is 678.672 x 274.86 um (0.187 mm2), frozen with the RTL: two rows
of four partitions of 157.248 x 112.320 um face a 30.24 um spine.
The block routes signals on M1 to M7 and carries its power mesh on M8 and M9,
so the chip routes no signal across it. All signal pins are on M4 and M6,
near the middle of the west and east edges, where the block's central spine
meets them.

Ports and budgets
-----------------

Every port's width, clock and budget is in the Interface, Top ports. The ports
face the chip by edge as follows.

==================== ================== ====== ============================
Interface            Ports              Edge   Neighbour
==================== ================== ====== ============================
Instruction intake   ``in_``            west   fetch and decode
Memory port          ``mem_``           west   memory
Core clock and reset ``clk``, ``rst_n`` west   chip clock and reset
Register port        ``reg_``           east   register host
Scan                 ``scan_``          east   tester
==================== ================== ====== ============================

A budget is the part of the cycle that the block leaves to the chip, counted
from the mean clock arrival at the block's port registers. For an input it is
the latest arrival after that clock edge, and for an output it is the time
that the chip's path needs before its capturing edge. The block's constraints
assume a ``BUFx2_ASAP7_75t_L`` driving every input and 4 fF on every output,
and the chip must stay within those. The budgets of ``rst_n`` and of the scan
ports, which are the block's own, are in the Plan, Timing budgets.

Every input goes straight to a register at the edge and every output comes
straight from one. The scan ports are the exception. ``scan_en`` drives a
buffer tree with no flop, and the ends of each chain lie where the stitching
by location puts them. The chip's timing reads the block's paths from its Liberty view.

Clocks
------

* ``clk`` runs at 0.909 ns in functional mode and ``reg_clk`` at 5.0 ns. The
  two are asynchronous, and the chip needs no phase relation between them.
* In scan shift both run at 10 ns.
* The block's Liberty view carries the insertion delay from each clock pin to
  its port registers. The chip balances its own registers that face the block
  against that view.

Resets
------

Both resets are active low, ``rst_n`` synchronous to ``clk`` and
``reg_rst_n`` to ``reg_clk``. What each does alone, and its latency, is in the
Interface, Clocks and resets.

* **Memory.** The memory side must be reset with ``rst_n`` and must drop its
  work in flight, meaning requests not yet performed, returns not yet sent and
  credits on either side. Credits and returns cannot survive a reset of one
  side. The block restarts its credit counts from zero when the core leaves
  reset, so a memory that kept its own counts would grant too few or too many
  credits, and a return in flight would reach a lane that no longer expects
  it.
* **Instruction stream.** Instructions taken before a core reset are dropped.
  The fetch and decode neighbour restarts its stream after the reset, with a
  block start for each group.
* **Register host.** An access that meets a ``reg_rst_n`` reset is abandoned
  and must be repeated. An access that meets a core reset is performed again
  by the block without help.
* **After scan.** Both resets must be applied after scan shift, before
  functional use.

Memory's ordering duty
----------------------

The memory must perform requests to one address in the order in which they
leave the port. Each lane's requests leave in program order, so a load after
a store to the same address returns the stored word. Returns may come back in
any order. The request and return formats, the tag and the credit rules are in
the Interface, Memory port. In short, for the chip:

* A request leaves only against a request credit, and the memory must not
  grant more credits than the Interface allows to be held.
* A return goes back only against a return credit, with the tag of its load
  and the aligned 16-byte block that holds the address.
* Stores get no return.
* A return whose lane has no load in flight is dropped by the block and sets
  ``STATUS.return_error``.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk`` (see
the Interface, Register port). The host keeps ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, drops ``reg_req`` after it
sees ``reg_ack``, and starts the next access only once ``reg_ack`` is low.
Every access crosses into the core clock and back, which takes a few
``reg_clk`` cycles (see the Plan, Paths and cycle counts). An unmapped address
is acknowledged and reads 0.

Scan
----

The block has 73 scan chains, each within one clock domain.

* Each partition has eight chains and the top nine, eight on ``clk`` and one
  on ``reg_clk``. The Interface, Top ports, says which scan bit carries which.
* Every chain inverts, because the kit's scan flop has only an inverted
  output. The tester must allow for an odd or even number of inversions on
  each chain, which the hand-off lists with the chain lengths (planned).
* Chains hold at most about 1,500 flops and shift at 100 MHz with
  ``scan_en`` at 1 and both clocks at 10 ns.
* ``scan_en`` must be 0 in functional mode.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal and 0.63 V at the
slow corner that timing is closed at.

* The chip must place a bump of each rail every 40 um over the block, in
  both directions, centred on the block's M9 straps of that rail. The
  block's analysis assumes VDD bumps on every other VDD strap in rows from
  20 um above the die's lower edge, VSS bumps likewise on the VSS straps in
  rows 20 um higher, and 16 um pads. Each rail is fed at points every 2 um
  along its strap under each pad. ``make power-sources`` writes these points
  from the final layout.
* The block's static drop is budgeted at 3% of the supply from the bump pads
  to every cell, shared as 2.3% across the top's mesh and 0.7% inside each
  partition. The drop in the package and the bumps is the chip's.
* The drop analysis takes the SRAM powers in the Plan, Power (168 mW in all)
  and the logic's power from the testbench's workload run.

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools. The
targets and folders below are planned, and none of these views has been built
yet.

=========== ================================================ ==============================
View        Content                                          Planned place under ``build/``
=========== ================================================ ==============================
GDS         the routed block, partitions merged in           ``views/atacamite_tiu/``
LEF         outline, pins and routing obstructions           ``views/atacamite_tiu/``
Liberty     port timing and power, SS and FF, one corner     ``views/atacamite_tiu/``
            a file
Netlist     Verilog, partitions as instances                 ``views/atacamite_tiu/``
SPEF        parasitics of the top and of each partition      ``views/atacamite_tiu/``
SDC         constraints of each mode, ``func`` and ``shift`` ``views/atacamite_tiu/``
=========== ================================================ ==============================

The kit's SRAMs have no layout of their own, so the GDS holds them as empty
cells of their LEF outline. The Liberty view is written without a driving cell
on the clock port, so its arcs do not count the chip's clock driver twice.

Size parameter
--------------

``LANES_PER_PAIR`` is planned at 2, and a build with 1 is accepted. The top's ports do not change with it, but only the
even lanes exist, ``CONFIG`` reads 8 in place of 16, the odd bits of
``GROUP_MAP`` read 0 and the lane throughput halves to eight thread-operations
a cycle. The outline is then smaller, and the chip must take it from that
build's LEF. Software should read ``CONFIG`` rather than assume sixteen lanes.
