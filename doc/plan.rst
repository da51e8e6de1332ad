Plan
====

Atacamite-TIU is one processing block of a GPU shader core, built in ASAP7 for
a 1.1 GHz core clock. It holds a shared front end and sixteen lanes. Each lane
runs one 32-thread warp, one thread a cycle, so the lanes together complete
sixteen thread-operations a cycle. A scalar path beside them completes one
uniform instruction a cycle. The chip carries 480 copies of the block, four in
each of its 120 shader cores.

This plan is the block's specification. The Interface states what the ports and
registers show, and this plan says how the block produces it and how it is
built. Figures that no synthesis or layout has measured yet are estimates and
are marked so. The run records will carry the measured values.

Normal operation
----------------

An instruction goes through the block as follows.

* **Intake.** The fetch and decode neighbour offers a decoded 64-bit
  instruction and its warp group on ``in_`` at the west edge. A two-entry skid
  buffer takes it, so ``in_ready`` comes straight from a flop. Two spine
  registers carry it to the centre of the spine, where it waits in an
  eight-entry landing buffer.
* **Steering.** The steering stage takes one instruction a cycle from the
  landing buffer, in intake order. It keeps a uniform tag for every register
  of each group and applies the rule in the Interface, Uniform steering. A
  uniform instruction goes to the scalar path. A lane instruction gets its
  ``ua``, ``ub``, ``uc`` and ``ud`` bits filled and waits for a broadcast
  grant. Both kinds leave through one in-order issue queue of two entries.
* **Scalar path.** ``tiu_scalar`` reads the uniform register file, computes on
  its own ``tiu_fma`` and loads the scalar result register. From there the
  value goes into the uniform register file and, over the ``ur_`` bus, into
  the uniform copy held by every lane of the group.
* **Broadcast.** The skew tracker grants a group a broadcast when every lane of
  the group has a free instruction-buffer entry. The instruction goes through
  the broadcast register and one spine register to all eight partitions, and
  ``bc_lane_en`` selects the lanes of its group.
* **Lane.** A lane writes the instruction into its instruction buffer and
  starts it when it reaches the head and ``trk_hold`` is low. The sequencer
  steps the 16 thread pairs in order, the collector reads their operands from
  two register banks, ``tiu_fma`` takes one thread a cycle, and the results
  return to the banks through the write-back queues. Every start pulses
  ``trk_start``, which the tracker counts.
* **Memory.** A load or store sends one request for each active thread. The
  lane queues its requests, the partition merges its lanes onto ``mq_``, and
  the memory arbiter at the centre picks among the partitions round-robin and
  sends one request a cycle to the west edge. Returns come back to the centre
  and go out on one shared return bus. The lane merges them by thread pair
  before it writes the bank.
* **Registers.** A host on ``reg_clk`` reaches ``tiu_csr`` through
  ``tiu_reg_port`` at the east edge. This is the only clock crossing.

In steady two-source traffic each lane starts an instruction every 32 cycles
and its banks keep pace (see Register file below). Sixteen busy lanes then take
one broadcast every 16 cycles, which leaves 15 of every 16 intake slots for
uniform instructions.

Levels and sizes
----------------

We harden two levels and keep their names in the RTL, the flow, the sign-off
configuration and the build folders.

============== ================= ================================ ================ =====
Level          Module            Copies                           Cells (estimate) SRAMs
============== ================= ================================ ================ =====
Top            ``atacamite_tiu`` 1                                30,000           none
Partition      ``tiu_lane_pair`` 8 (``u_pair0`` to ``u_pair7``)   36,000           6
============== ================= ================================ ================ =====

Each lane holds three single-port SRAMs without a write mask, 48 in the block.

================== ==================== ==================== =============== ========
Use                Wrapper              Macro                Outline (um)    Per lane
================== ==================== ==================== =============== ========
Instruction buffer ``tiu_sram_128x64``  ``fakeram7_128x64``  16.72 x 21.6    1
Register bank      ``tiu_sram_256x64``  ``fakeram_256x64``   16.72 x 42.0    2
================== ==================== ==================== =============== ========

The kit ships timing views of both macros at the typical corner only (TT,
0.7 V, 25 C). Every SRAM timing figure in this plan is therefore an estimate,
and timing applies a 10% derate to those instances. The views give read data
218 ps after the clock (240 ps derated) and 50 ps of setup and hold on the
inputs. The kit's model of the bank macro ORs write data into the old word and
the instruction-buffer macro has no model, so we simulate both with behavioural
models of our own that replace the word.

Clock gates (``tiu_clock_gate``, the kit's ICG with its SE pin on ``scan_en``)
and synchronizers (``tiu_sync``) also stand behind wrappers. Every flop has a
synchronous reset or none, because the kit has no scan flop with an
asynchronous reset. At each level at most 28% of the cells may be SLVT. LVT is
unrestricted.

The size parameter is ``LANES_PER_PAIR`` in ``tiu_pkg``, planned 2 and accepted
1 to 2. It is set once, from the first synthesis, to come nearest 36,000 cells
a partition, and no instantiation overrides it. Lane ``l = 2p + k`` is local
lane ``k`` of ``u_pair<p>``. At size 1 only the even lanes are built. The
tracker, the lane map, the broadcast enables and the partition's per-lane ports
follow the parameter, and the top's ports do not change.

Clocks, resets and modes
------------------------

========= ====== ======== ================= ================
Clock     Mode   Period   Setup uncertainty Hold uncertainty
========= ====== ======== ================= ================
clk       func   0.909 ns 25 ps             8 ps
reg_clk   func   5.0 ns   100 ps            8 ps
both      shift  10 ns    25 ps             8 ps
========= ====== ======== ================= ================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with a 5% derate
early and late on cells and nets. ``reg_clk`` clocks ``tiu_reg_port`` and the
``reg_`` ports only. Everything else, partitions included, runs on ``clk``.
The speed grade runs ``clk`` at 0.833 ns (see Speed grade).

**Crossing.** The two clocks are asynchronous. Three levels cross, each through
a ``tiu_sync``: the request from ``tiu_reg_port`` into the core, and the
acknowledge and the core-reset status back. The held fields (write flag,
address and write data in ``reg_clk`` flops, read data in ``clk`` flops) stay
stable while the level that guards them is up. The constraints bound every
path between the two clocks, in either direction, by a maximum delay of one
``clk`` period (0.909 ns, 0.833 ns in the speed grade), with clock latency
ignored and no hold check. The reason is that a held field is stable for at
least one such period before the synchronized level lets the other side use
it. The bound does not by itself keep the register port's limit on the
``clk`` period (Interface, Clocks and resets): paths at the bound would leave
about 0.75 ns (0.79 ns in the speed grade). That limit rests on the layouts'
paths, which are far shorter, and a new layout needs it worked out again from
its sign-off timing.

**Resets.** ``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the
``reg_clk`` domain. Both are active low and synchronous to their own clock.

* ``rst_n`` passes four register stages. The first samples it at the west
  edge and the second sits in the spine. The third is one register for each
  partition, plus one for the top's own flops. The fourth is each partition's
  pin register and, in the top, a few local copies. Every flop of the domain
  sees the fourth stage, so the whole domain enters and leaves reset at one
  edge. The top's copies are kept apart in synthesis, which would otherwise
  merge them and undo the fan-out split.
* ``reg_rst_n`` passes two stages at the east edge.
* Every clock gate's enable includes its domain's reset, so a gated flop sees
  its clock while reset is asserted.
* The latencies and the port behaviour against each reset are stated in the
  Interface, Clocks and resets, and in its Register port section.
* A core reset sets a status flop that stays set until the ``reg_clk`` side
  has dropped its request. This stretches the shortest core reset (one cycle)
  so that the slower clock cannot miss it. The ``reg_clk`` side then raises
  its request again, and the core, which serves a request only after it has
  seen it low, performs the access afresh.
* The memory must be reset with ``rst_n`` and drop its work in flight, because
  credits and returns cannot survive a reset of one side (see the integration
  notes).
* Both resets must be applied after scan shift, before functional use.

**Modes.** The block has two modes, ``func`` and ``shift``. Case analysis holds
``scan_en`` at 0 in ``func`` and at 1 in ``shift``, where both clocks run at
10 ns. Scan chains never mix the two clock domains.

Paths and cycle counts
----------------------

Counts are rising edges of the path's clock, from the first register named.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Path
     - Registers in order
     - Count
   * - Intake
     - skid buffer (west edge), spine register (west), spine register
       (centre), landing buffer
     - landing buffer written 3 edges after the skid buffer
   * - Landing credit
     - landing buffer pop, credit register (centre), credit register (west),
       skid buffer credit count
     - a credit is back 6 cycles after it was spent
   * - Steering
     - decode register, steering and tag update, issue queue
     - one edge a stage
   * - Scalar
     - operand register, ``tiu_fma`` (6 stages), scalar result register
     - result 7 edges after the operand register
   * - Uniform result
     - scalar result register, ``ur_`` spine register, partition ``ur_``
       register, collector copy
     - copy written 3 edges after the scalar result register
   * - Broadcast
     - broadcast register, spine register, partition ``bc_`` register,
       instruction buffer write, buffer read, start
     - start at least 5 edges after the broadcast register
   * - Hold set
     - start, ``trk_start`` pin register, tracker input register, hold
       register, partition ``trk_hold`` register
     - hold seen 4 edges after the start
   * - Hold release
     - as above, with the position counter, the slowest-position register
       and the window threshold register between the input and hold
       registers
     - 7 edges after the slowest lane's start
   * - Memory request
     - lane request queue, partition ``mq_`` register, arbiter queue (centre),
       request register (centre), port register (west)
     - ``mem_req_valid`` about 4 edges after the lane queue
   * - Memory return
     - port register (west), return bus register (centre), partition ``mr_``
       register, return buffer
     - return buffer written 3 edges after the port register
   * - Register access
     - ``reg_clk`` request level, two ``clk`` synchronizer flops, access and
       acknowledge level, two ``reg_clk`` synchronizer flops, ``reg_ack``
     - about 4 ``reg_clk`` cycles from request to acknowledge

The landing buffer has eight entries against the six-cycle credit loop, so the
intake sustains one instruction a cycle, and a stall at the centre never finds
an instruction in flight without a place to land.

Two comparisons in this table carry the design's ordering rules.

* **Uniform results against broadcasts.** A lane instruction that reads the
  uniform copy of register x is not broadcast before the result for x is in
  the scalar result register (see Ordering around uniform values). The copy is
  written 3 edges after that register, and the lane reads it no earlier than 5
  edges after the broadcast register, so the copy always holds the value first
  with two edges to spare. The specification's limit for the ``ur_`` path is 4
  edges. A lane never bypasses its instruction buffer, because the length of that
  path is what orders the two.
* **Tracker loop against the instruction.** A lane starts at most one
  instruction every 32 cycles and sees its own hold 4 edges after a start, so
  it never starts past the window. The slowest position that the tracker uses
  is up to two cycles old and positions only grow, so it can only under-read,
  which holds a lane longer but never lets one run ahead.

Front end
---------

The front end lies in the centre of the spine, with the intake and memory-port
registers at the west end and ``tiu_reg_port`` and ``tiu_csr`` at the east end.

* **Uniformity detector.** It keeps one tag a register and group (2 x 32
  bits). A ``BLOCK`` clears its group's tags in stream order and leaves the
  hazard records alone.
* **Scalar path.** The uniform register file holds 64 x 32 bits in flops, one
  32-register half a group, with two read ports and one write port. A
  scoreboard entry for every stage between the operand register and the
  scalar result register finds each write in flight, and a bypass from the
  scalar result register feeds a dependent instruction. Independent two-source
  instructions issue every cycle. A three-source instruction reads a and b in
  its first cycle and c in its second.
* **Issue.** One in-order queue of two entries serves both paths and both
  groups. A lane instruction at its head leaves when its group has the grant
  and the scoreboard shows no write in flight to a register whose uniform copy
  it uses (``ua``, ``ub``, ``uc`` or ``ud``). A uniform instruction leaves when
  the scalar path can take it and its hazard record allows it.
* **Skew tracker.** It keeps a 9-bit position a lane (instructions started),
  and for each group the count of lane instructions sent and the slowest
  position of the group in a register of its own. The slowest position steps
  when no lane of the group still sits on it, which needs only equality
  compares. In one cycle the tracker takes the registered ``trk_start``
  pulses, updates the positions, compares each lane with its group's slowest
  position against the window, and registers the sixteen ``trk_hold`` bits and
  the two grants. Positions are compared by modular difference. A lane is
  never behind its group's slowest position, so every lane of a group has a
  free entry when the group's sent count is less than 128 ahead of the slowest
  position. The grant counts the broadcast leaving in the same cycle and never
  goes to one group in two cycles running.
* **Memory arbiter.** It holds a request queue for each partition, fed over
  ``mq_`` with credits back on ``mq_credit``, and grants round-robin over the
  eight partitions whenever it holds a request credit from the memory. It
  counts loads in flight for each lane, so that it can drop a return that no
  load is waiting for and set ``STATUS.return_error``. Every other return goes
  out on the shared return bus in the cycle after it arrives, with a valid bit
  for its partition. Each partition's lane reserved room for it, so the bus
  never stalls, and eight return credits need only cover the returns between
  the west edge and the centre.
* **Registers.** ``tiu_csr`` holds the window, the lane map, the status bits
  and the counters (see the Interface, Registers).

Lane
----

Each lane runs the instructions of its warp in order, one thread a cycle.

**Instruction buffer.** A 128-entry circular buffer in ``tiu_sram_128x64``
with a head register. A broadcast write owns the SRAM port in its cycle. One
group gets a broadcast at most every other cycle, so the read-ahead of the next
instruction always finds a free cycle within one. An entry is freed when its
instruction starts, not when it is read ahead.

**Thread sequencer.** It holds the four predicate registers (32 bits each) and
steps the 16 thread pairs of an instruction in at least 32 cycles. A masked
thread keeps its issue slot. The predecessor GPU described in Analyse de
l'architecture GPU Tesla, section Ordonnancement, drops instructions that are
predicated false before execution. Our lanes keep the slot instead, so that
every instruction takes at least 32 cycles, which the tracker loop and the
register-file timing rely on.
A start latches the instruction's uniform values, frees its buffer entry and
pulses ``trk_start``.

**Register file.** A lane holds 32 registers x 32 threads x 32 bits in two
``tiu_sram_256x64`` banks, one 64-bit word for each thread pair and register.
Register r of thread pair q lies in bank ``(r + q) mod 2`` at word
``16 * (r >> 1) + q``. The predecessor's register file (Analyse de
l'architecture GPU Tesla, section Banc de registres) keeps all of one warp's
registers in one bank and reads an instruction's operands one after another,
while other warps' reads use the other banks. A lane has only one warp, so we
interleave each register across both banks by thread pair instead, and
consecutive pairs take the place of the other warps.

The access count follows from the mapping. A two-source instruction reads a
and b and writes rd for every pair. Over two consecutive pairs (four cycles)
each of the three registers lands once in each bank, whatever its number.
Each bank therefore sees three accesses in every four cycles, and one
two-source thread-operation a cycle is sustained with a quarter of each bank
spare. The spare quarter serves the read of the old destination word for a
pair with one masked thread, so the pair can be written whole. A three-source
instruction fills both banks, so a masked three-source instruction takes more
than 32 cycles.

**Operand collector.** The collector works up to four thread pairs ahead of
the FMA, with slots for the a, b and c operands and the old destination word.
It holds its group's uniform copy (32 x 32 bits in flops), written from
``ur_`` when ``ur_group`` matches the lane's group. At a start it latches the
instruction's uniform values (sources with ``ua``, ``ub``, ``uc`` and the
destination with ``ud``) over the next four cycles into one of two sets, so
that the next instruction can start before the last one has issued. When
``ud`` is set, masked threads take the latched destination value, so the pair
is written whole with no extra read.

**Bank arbiters.** Each bank has a ``tiu_bank_arbiter`` with a four-entry
write-back queue, fed by results and by merged load returns. It keeps the
queue count and the age order of the waiting collector reads in flops, and
picks between the oldest read and the queue head through one priority term.
In the base revision a queued write-back always wins the bank.

A read must never need a result that is still queued. Loads are guarded by
their pending bits, which clear only at the bank write, but a result read by
the next instruction has no scoreboard and rests on timing alone. A pair's
result is pushed into its bank's queue 8 cycles after the pair issues, and
the next read of the same word comes at least 19 cycles after that push
(about 4,900 random and directed programs on a one-lane bench, both
revisions). The queue wait must therefore stay at or under 18 cycles.

* In the base revision a write waits at most 3 cycles, behind the other three
  entries.
* Under the change order a lone write also waits while reads of its bank
  wait, and wins at the first cycle with no read waiting or as soon as a
  second write arrives. With no write into a bank, one lane supplies at most
  three reads of that bank in four cycles, because each pair's old-destination
  read sits in the bank of its own write and pairs issue at most one every two
  cycles. The four read slots therefore drain, and the lone write cannot wait
  for ever. The worst wait found was 16 cycles (a masked three-source
  instruction behind a masked one whose last active pair wrote the bank),
  two cycles inside the bound. A probe that local bench builds bind into
  every bank arbiter asserts the bound of 18 cycles on every queued write
  (see the Interface, Write-back wait).

**FMA datapath.** ``tiu_fma`` does INT32 and FP32 fused multiply-add and the
simpler operations in the Interface, Operations, in six pipeline stages at
909 ps. Every lane has one, and the scalar path has a seventeenth.

**Loads and stores.** A load or store builds one request for each active
thread, in ascending thread order, into a four-entry request queue. The
partition merges its two lanes' queues onto ``mq_``. Each lane's requests
leave in program order along the whole path, because every queue on it is
first in, first out.

* A load sets its destination's pending bit at its start. Each load holds a
  load tracker, which counts the pair writes that the load still owes the
  banks, and the pending bit clears when the last of them reaches the bank, as
  the arbiter reports.
* A thread pair with an active thread gets an entry in the eight-entry return
  buffer as it issues, before its requests leave. A masked thread's half of
  the entry is filled at that moment, with the latched uniform value when
  ``ud`` is set and with the old destination word otherwise. The entry is
  complete when the active threads have returned, and the pair is then
  written once, with no bank read.
* A wholly masked pair with ``ud`` set is written with the latched uniform
  value as it issues. A wholly masked pair without ``ud`` is left alone.
* Returns are matched to their entry by the tag's register and thread fields
  (see the Interface, Memory port).

**Stalls.** The sequencer holds a start, or the issue of a pair, while any of
these stands:

* ``trk_hold`` is high.
* A source or the destination has a pending load.
* The collector has no free slot, or a slot's operands have not arrived.
* The request queue lacks room for a pair, or the return buffer or the load
  trackers are full.
* The write-back queue has no space for the results in flight.

Ordering around uniform values
------------------------------

Program order holds for uniform values within a group (see the Interface,
Uniform steering). Two rules give it.

* **Read after a uniform write.** A lane instruction that uses the uniform copy
  of x, as a source or as a ``ud`` destination, is not broadcast before the
  result for x is in the scalar result register. The scoreboard of the scalar
  path gives this. The cycle count above then puts the value in every copy
  before the lane latches it.
* **Uniform write after lane reads.** Each group has a hazard record for every
  register, a valid bit and a 9-bit count. When a lane instruction that uses
  the copy of x, as a source or as a ``ud`` destination, is sent, x's record
  takes the group's count of lane instructions sent before it and becomes
  valid. A uniform instruction that writes x waits while x's record is valid
  and the group's slowest position has not passed the count, that is, until
  every lane of the group has started that instruction and so latched the old
  value. A lane stalled on a load delays such a write but cannot hold it for
  ever, because every load returns. This is the only way the front end waits
  on lanes.

**Record expiry.** A sweep visits one record of each group every cycle, so it
sees every record once in 32 cycles, and clears a record that the group's
slowest position has passed. An invalid record never blocks. The slowest
position grows by about one instruction in 32 cycles, so a record is cleared
within a few positions of being passed. A record is at most 128 plus a few
instructions ahead of the slowest position when it is written, so a 9-bit
modular difference never sees a stale record as ahead. Without the sweep, a
record left behind by 300 later instructions would read as 212 ahead and stop
the next uniform write to its register for good.

**Predicated writes to a uniform-tagged register.** The ``ud`` bit makes the
lane latch the destination's uniform value at the start and write it to the
masked threads, so every thread of rd is defined afterwards. Such an
instruction waits for the broadcast rule above like a reader, and leaves a
hazard record like a reader. For loads, the masked threads take the value
while the load issues (see Loads and stores), because both latched sets are
reused long before the returns come back.

Special cases
-------------

* **Lane map write.** A write to ``GROUP_MAP`` is taken only while both groups
  are idle. A taken write restarts the window: every position, both
  slowest-position registers and both sent counts go to zero, every hazard
  record and uniform tag is cleared, and the record sweep starts again. A lane
  moved to the other group otherwise kept its old position, which could hold
  its new group for good.
* **Block start.** A ``BLOCK`` clears its group's tags and nothing else. The
  hazard records keep protecting earlier reads, because the block start does
  not wait for the lanes.
* **Memory ordering.** Each lane's requests reach the port in program order,
  and the memory must perform requests to one address in port order (see the
  Interface, Memory port). A load after a store to the same address in one
  lane therefore returns the stored word. Between lanes the port order is the
  arbiter's.
* **Errors.** A window write of 0 is taken as 1. An unmapped register address
  is acknowledged, reads 0 and ignores writes. A return that no load is
  waiting for is dropped and sets the sticky ``return_error``.
* **Size 1.** The tracker and the lane map cover only the lanes that are
  built, so absent lanes never hold a group.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline comes from its area at 62% starting utilization. We count
utilization as standard cells and macros over the core area, measured by our
own script after placement, and the core fills the outline so that the SRAMs
can sit flush with its edges.

=================================================== =============
Item                                                Area (um2)
=================================================== =============
36,000 cells at about 0.13 um2, scan flops included 4,680
4 banks at 16.72 x 42.0 um                          2,809
2 instruction buffers at 16.72 x 21.6 um            722
Total                                               8,211
Core at 62%                                         13,244
=================================================== =============

At 1.4:1 that is 136.2 x 97.3 um. The height must be a whole number of rows
(0.27 um) and of M6 pitches (0.064 um), so it moves in steps of 8.64 um, and
the width must fall on the common grid of the sites and the M1, M3 and M5
pitches (0.432 um).

The first synthesis gave 35,598 cells, about 0.185 um2 a cell once the scan
flops are swapped in, against the 0.13 um2 of the estimate. The floorplan
script derives the outline from the synthesized area by the rule above, and
takes the height step whose utilization lies nearest 62%:

=================== ===================== ==================
Height              Outline               Start utilization
=================== ===================== ==================
12 steps, 103.68 um 145.152 x 103.680 um  67.8%
13 steps, 112.32 um 157.248 x 112.320 um  57.1%
=================== ===================== ==================

The partition is therefore **157.248 x 112.320 um**, exactly 1.4:1, and
placement brings it to about 59% (run r04). One step of height moves
utilization by about ten points at this aspect, so 62% itself is not on the
grid.

Inside the partition, in its own frame with the pin edge to the south:

* The four banks sit along the north edge, flush with it, lane 0 in the west
  half and lane 1 in the east. Each lane's two banks face each other, MY and
  R0, so that the kit's pin edge of each faces a channel of about 12 um.
* The channel holds only the bank select, the write merge and the hold buffers
  of the SRAM inputs, and the taps of the rows that cross it. Its density
  limit follows from that content and from the tracks of the bank buses (see
  Bank channel density below).
* The write-back queues and bank arbiters sit at the channel's mouth, south of
  the banks. The density at each mouth is kept below the partition's so that
  the change order can be placed there.
* The two instruction buffers sit on the west and east edges below the banks,
  with their pins facing inward (MY in the west, R0 in the east).
* The sequencers, collectors and FMAs lie between the SRAMs and the pin edge,
  and the boundary registers line the pin edge.

Bank channel density
~~~~~~~~~~~~~~~~~~~~

Each channel is 12 um by 42 um (504 um2) between the two banks of a lane.
What it must hold (estimate, cell areas of the layout):

====================================================== ===== ============
Content                                                Cells Area
====================================================== ===== ============
Taps, two on each row                                    312 9 um2
Hold buffers, 148 SRAM inputs (five each at 0.084 um2)   740 62 um2
Bank select and write merge                              200 36 um2
Total                                                  1,252 107 um2, 21%
====================================================== ===== ============

The two banks put 278 signal pins on M4 along the channel's long edges. Each
of those nets turns north or south in the channel, on M3 (333 tracks across
12 um) or M5 (about 225 tracks between the straps), so the buses take half of
the vertical tracks over the channel. The other half is left to the wiring of
the cells in the channel, which is short. We therefore hold the channel's
cells to **25%** of its area: the 21% that it must hold, and little more, so
that the placer does not fill it with logic that belongs elsewhere. The
floorplan's placement guide over the channel and the utilization check take
this one figure (``channel_max_density`` in the partition's settings).

Top
~~~

Two rows of four partitions face a central east-west spine. The north row
(``u_pair0`` to ``u_pair3``, west to east) is placed R0 and the south row
(``u_pair4`` to ``u_pair7``) MX, so every pin edge faces the spine. Plain
channels between partitions and at the die edge are about 10 um wide, within
the limit of 12 um.

* Width: 9.936 + 4 x 157.248 + 3 x 9.936 + 9.936 = 678.672 um.
* Height: 9.99 + 112.32 + 30.24 + 112.32 + 9.99 = 274.86 um.
* Die: 678.672 x 274.86 um, 0.187 mm2.

The spine's height is set by its wiring, not by its cells. At its busiest cut,
just west of the centre, about 630 signals run east-west in it:

=============================================== ========
Bus                                             Signals
=============================================== ========
Intake to the centre, with its credit           67
Memory requests to the west edge, with credit   130
Memory returns to the centre, with credit       146
Shared return bus to the west partitions        148
Broadcast to the west partitions                73
Uniform results                                 39
Tracker starts and holds of the west lanes      16
Lane map of the west lanes                      8
Total                                           627
=============================================== ========

A 24 um spine would hold 500 M4 and 375 M6 tracks, about 820 once the
spine's own power straps are taken out, so the cut would be about 77% full
(estimate). The
requests from the partitions to the centre do not use the spine. They run on
the reserved M6 bands over the partitions, where a row carries at most 260
request wires past the centre's neighbour against 496 band tracks.

The spine's cells, about 3,900 um2 at 0.13 um2 a cell (estimate), are not
what sizes it. The front end, tracker and arbiter cluster in about 200 um of
spine length at the centre, and the intake and memory-port registers sit at
its west end.

The floorplan script snaps every partition to the top's row and M6 grids
(and its x to the 0.432 um grid). With the partition on 8.64 um steps, a
mirrored south row stays on both grids only for spine heights of 21.6 or
30.24 um near the plan's 24 um. The first top layout used 21.6 um and
overflowed at global route, with -604 ps at that stage, because the buses
zigzagged over the partitions' M6 bands for want of spine tracks. The spine
is therefore **30.24 um**, which adds 8.64 um to the die's height.

Layers and reserved bands
~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route M1 to M6. The top routes M1 to M7, and M8 and M9 carry only
power.

Over every partition the top owns one third of the M6 tracks, as horizontal
bands of 16 tracks in every 48 (a band period of 3.072 um). Band k covers
tracks 48k to 48k + 15 of the partition's M6 grid, counted from its lower edge
in its own frame. A 112.32 um partition has 1,755 M6 tracks and 37 bands, 592
tracks or 33.7%. The partition's flow blocks the bands, its LEF leaves them
open, and a script of ours checks that no partition shape lies on them. The
top runs its memory request buses on the bands.

Pins
~~~~

A partition has 409 signal pins, all on M5 on the edge that faces the spine.
At one pin every four M5 tracks (0.192 um) they take 78.5 um of the 157.248 um
edge. ``bc_``, ``ur_``, ``trk_``, ``cfg_``, ``clk`` and ``rst_n`` sit in the
middle of the edge, because the same partition sits at both ends of a row and
the centre is east of one and west of the other. ``mq_`` and ``mr_`` flank
them, and the scan pins sit at the ends.

The top has 345 pins on the west edge (intake, memory port, ``clk`` and
``rst_n``) and 224 on the east edge (register and scan ports), on M4 and M6
next to the spine. At one pin every other track, the spine's 30.24 um of edge
offers about 315 M4 and 236 M6 places, so the west pins fit there. The rest of the
edge channel takes any pins that routing pushes out.

Power
-----

**Partition.** M1 and M2 rails follow the rows. M5 straps run north-south and
M6 straps east-west outside the reserved bands, and the M6 straps are the
partition's power pins. The M6 strap pitch is a whole number of band periods,
so that no strap ever crosses a band. A VDD and VSS pair of 0.288 um straps
sits in the 32 free tracks of every period (3.072 um), and the M5 pairs of
0.12 um straps repeat every 2.7 um. The first grid had M6 pairs every two
periods and M5 pairs every 5.4 um, and read 0.84% of static drop against the
0.7% share (run r06). The finer grid takes about a third of the free M6 tracks
and 12% of M5.

The rails of the first and last rows lie on the partition's north and south
edges, so half of each rail, and the power vias stacked on it up to M5, lie
outside the outline: 9 nm on M1, M2, V1 and V2, 12 nm on V3, M4 and V4, 17 nm
on M3 and 23 nm on M5. The partition's LEF carries those shapes as
obstructions beyond its outline, read from its GDS, so that the top's router
keeps its spacing to them; the top's rows stop one row short of the
partitions, so its own rails never meet them.

**Routing rules.** The router reads the kit's technology LEF with one rule
changed: on M3 every edge under 37 nm is a line end that keeps 25 nm, as the
design rule manual's tip-to-side rule asks of edges of 36 nm or less (section
3.12, M1-M3 design rules). The kit's rule covers only edges under 25 nm, at
18 nm, which left 21 nm beside the 34 nm sides of the power vias' M3 pads.
M1 and M2 keep the kit's rule: the whole-die spacing check found no gap under
the manual's rules on them.

**Top.** The top adds M7 straps over the partitions, a dense M8 and M9 mesh
and the spine's own M5 and M6 grid. The M7 straps cross every partition's M6
power pins every 10.752 um, and those crossings are where the partition is
fed.

**Drop budget.** The drops of the two levels add, so we share out the 3%
static limit as 0.7% inside a partition and 2.3% at the top, 4.9 mV and
16.1 mV at 0.7 V. A partition's drop is analysed fed at the points where the
top's M7 straps cross its M6 pins, so the drop along its own M6 straps is
counted once, at the partition. The top carries all the current sideways from
the bumps, which is why it takes the larger share.

The analysis takes fixed SRAM powers, 4 mW a bank and 2.5 mW an instruction
buffer.

* A partition: 4 x 4 + 2 x 2.5 = 21 mW, about 1.6 W/mm2 over its 0.0129 mm2.
* The block: 8 x 21 = 168 mW, about 1.2 W/mm2 over 0.139 mm2, or 240 mA at
  0.7 V from the SRAMs alone. The logic's share comes from the workload run
  (planned).

The mesh must therefore be fed at many points. The chip places
a bump of each rail every 40 um (see the integration notes), about 85 a rail
over the block, and the top's analysis feeds each rail at points along the M9
straps under each bump's pad, not at one point a bump.

Scan
----

Every flop is a scan flop. The kit's scan flop has only an inverted output, so
every chain inverts. Chains are stitched by location after the first global
placement, hold at most about 1,500 flops each and stay within one clock
domain.

* A partition has 8 chains, room for 12,000 flops. A lane is estimated at
  about 5,000 flops (the uniform copy alone is 1,024), so the two lanes and
  about 390 boundary registers fit with about 12% to spare (estimate).
* The top has 9 chains, eight on ``clk`` and one on ``reg_clk``. The first
  synthesis gave the top about 11,400 ``clk`` flops, which six chains would
  have carried at about 1,900 a chain, so the top's ``clk`` chains went from
  six to eight (about 1,430 a chain).
* The 73 chains come out on the ports in the order that the Interface, Top
  ports, gives. Partition chains go straight to top scan ports.

The chain count is fixed by the ports, so a change of flop count that pushes
a chain past 1,500 changes the ports.

``scan_en`` reaches every scan flop and clock gate through a buffer tree with
no flop, in the top and in every partition. Registering it at the partition
pins, like the other inputs, would shift chain data onto every SE pin.

Timing budgets
--------------

Top ports
~~~~~~~~~

The budgets count from the mean clock arrival at the port registers. Every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output sees 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Ports
     - Mode
     - Outside delay, in and out
   * - ``in_``
     - func
     - 365 ps (the specification's)
   * - ``mem_``
     - func
     - 455 ps (the specification's)
   * - ``reg_``, with ``reg_rst_n``
     - func
     - 2.25 ns on ``reg_clk`` (the specification's)
   * - ``rst_n``
     - both
     - 455 ps, the memory port's, since it meets one flop at the west edge
   * - ``scan_in``, ``scan_out``
     - func
     - 100 ps, since the partitions leave 500 ps outside their own scan pins
       and the route from the east edge takes most of it
   * - ``scan_in``, ``scan_out``
     - shift
     - 2.5 ns of the 10 ns period, a quarter for the tester

``scan_en`` is held by case analysis in both modes.

Partition ports
~~~~~~~~~~~~~~~

Every partition input and output is registered next to its pin, except
``clk`` and the scan ports, so every hop across the boundary runs from a
register in one level to a register in the other. A hop has 909 - 25 = 884 ps.

The worst hop is about 290 um. The centre's registers sit in the spine near
the die's middle (x about 297 um). The pins of ``u_pair0`` sit around x = 78
um, spread about 39 um either side, and the spine adds about 13 um north or
south. That gives 219 + 39 + 13 + about 20 um inside the centre block.

* The top's part of the hop is about 290 um of buffered route, about 230 ps at
  an assumed 0.8 ps/um at SS, plus about 50 ps for the launching register's
  clock-to-output or the capturing register's setup, plus about 35 ps of
  derate on the two trees below their common point. That is about 320 ps, and
  we budget **0.40 ns** of outside delay on every partition input and output.
* The partition's own part is then up to 909 - 400 - 25 = 484 ps, far more
  than a pin register needs.

The 0.8 ps/um rate is an assumption until the first top placement measures
it. Flat timing across the hierarchy checks the real hops (planned).

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

We budget the partition's clock insertion delay at **about 250 ps at SS**. The
tree reaches about 10,800 sinks in a 157 x 112 um outline through four buffer
levels and a clock gate, and 250 ps leaves room for that. The routed
partition of run r05 measured a mean of 218 ps at SS (128 ps at FF) over its
registers, with a spread of 57 ps, and its port registers within 4 ps of that
mean.

The top does not use this number. Its tree takes the partition's real insertion
delay from the partition's timing views, and brings the top's own boundary
registers to the same latency as the partition's registers. In run r05 the
top's registers next to each partition sat within -2 to +9 ps at SS of that
partition's clock pin plus the insertion in its view. The clocks then
match across every hop, and the boundary needs no mass hold repair. The
partition's views are written one corner a session, so that each carries its
own corner's clock-to-output.

Change order
------------

The change order alters only the bank arbiter's priority term. Write-back wins
a bank only when two or more write-backs wait, and otherwise the oldest
collector read wins. It is delivered as a patch to the RTL and a scripted ECO
on the routed partition, with these limits:

* Macros, pins, power grid and clock tree are frozen.
* At most 250 cells are added or moved in a partition.
* New flops join existing clock leaves and scan chains.
* The ECO is proved equivalent to the changed RTL, and both levels are signed
  off again.

The base revision is built so that the change stays small and local.

* The queue count and the age order of waiting reads are already flops, so the
  new term is a compare of a 3-bit count with 2 gated by the read request, a
  few cells a bank (estimate). Four banks a partition need a few tens of cells
  of the 250.
* The arbiter's select inputs come from flops, so the new term has slack into
  the SRAM address and enable pins.
* A load's pending bit clears only at the bank write, so a read that wins over
  a lone queued write never needs that write. A same-word compare, which would
  cost about 190 cells, is not needed.
* The queue wait stays within the 18 cycles that reads of a queued result
  allow, in both revisions (see Bank arbiters). The bench probe asserts it.
* The channel mouths, where the arbiters sit, are kept below the partition's
  density to leave room for the new cells.

Release 1.1
-----------

Release 1.1 takes five changes to the front end's RTL into the routed top of
release 1.0 by a functional ECO. The partitions, their views, the macros,
pins, power grid and clock tree stay as released, under the change order's
limits above. Each change has its reason in a report of release 1.0 or of the
ECO's first trial:

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - Change
     - Reason
     - Seen at the ports
   * - ``pend_valid_q`` in ``tiu_scalar`` becomes a packed vector
     - sign-off's register match reads an unpacked bit array from the other end
       than synthesis names its registers, so the 1.0 configurations listed
       ``u_scalar`` and ``u_uniformity`` as retimed (870 next states unequal in
       r17 and r19, 278 of 24,483 compare points on random cycles in r34)
     - nothing
   * - ``record_valid_q`` in ``tiu_uniformity`` becomes a packed word for each
       group
     - the same
     - nothing
   * - The request queues of ``tiu_mem_arbiter`` are read by a choice over
       their six entries
     - synthesis warned of a read past the end of the six entries, so the top's
       equivalence proof had to let an unknown of the RTL take any value
     - nothing
   * - ``group_q`` of ``tiu_broadcast`` is reset
     - synthesis warned that, from power-up, the cells give unknowns where the
       RTL has a value, with the broadcast group among the selects behind it
     - nothing
   * - The start count of ``tiu_skew_tracker`` is summed as a balanced tree
     - with the first four changes the register match left three bits of
       ``start_count_q`` on random cycles (trial of r39)
     - nothing

The read pointer of a request queue wraps after entry 5, so its codes 6 and 7
never occur. The choice reads entries 2 and 3 for them, as the 1.0 netlist
already does, so the patch costs no gate there. ``group_q`` is read only
together with the broadcast's valid bit, which has always been reset. The
packed arrays and the sum tree keep every register's name and function. The
whole change is therefore one gate in front of ``group_q``, and no register is
added or replaced.

Speed grade
-----------

Release 2.0 is a speed grade of the block at 1.2 GHz, with ``clk`` at
0.833 ns at SS (0.63 V, 100 C). Its levels are ``tiu_lane_pair_1g2`` and
``atacamite_tiu_1g2``. They keep the outlines of release 1.1 and are built
from release 1.1's front end with the change order's bank priority in every
partition. No other target changes. The uncertainties, the register-port and
shift clocks, the port budgets in absolute time, the SLVT share, the drop
shares, the layers, the throughput and the 48 SRAMs stand as above.

A register-to-register path has 833 - 25 = 808 ps. We keep about 36 ps of it
for the scan flop's setup and 35 ps for skew and derate on the clock branches
that the two registers do not share (34.5 ps on the worst lane FMA path of
r51). That leaves **737 ps from the launching register's clock pin to D**,
where 909 ps left 813 ps. A path into an SRAM pays the macro's 50 ps of setup
instead and has 723 ps. The port budgets are absolute, so each port loses the
whole 76 ps inside the block. The intake keeps 833 - 365 - 25 = 443 ps (519 ps
at 909 ps) and the memory port 353 ps (429 ps).

The first grade run (r51) met 833 ps with no RTL change. Synthesis mapped the
same RTL again for 833 ps and kept every register (10,773 in a partition,
10,279 in the top). Its estimate had 8 ps to spare in the partition and 2 ps
in the top, against 18 ps (9 ps with the change order) and 4 ps at 909 ps.
After routing the partition has +36.5 ps at SS by sign-off's timing and the
top +9.0 ps by the flow's. The top of r51 was not signed off, so its figures
come from timing the routed top with the flow's extraction, which agrees with
the flow's own report within 2 ps. Hold is met at both corners, by +7.8 ps in
the partition and +5.2 ps in the top at FF.

In the table every slack is the worst setup slack of the class at SS.
Clock to D is the data arrival less the launching register's clock arrival,
and skew is the capture clock less the launch clock after pessimism removal.

.. list-table::
   :header-rows: 1
   :widths: 13 17 19 13 17 21

   * - Class
     - r40 at 909 ps
     - r51 at 833 ps
     - Budget at 833 ps
     - How it is met
     - Fallback and its cost
   * - Lane FMA stages (``tiu_fma``)
     - +36.3 ps, ``s5_round`` to ``s6_data``. ``s1_op`` to
       ``s2_alu_result`` +38.5 ps.
     - +36.5 ps, ``s1_y`` to ``s2_sum`` (700 ps clock to D, setup 36 ps,
       skew -35 ps). ``s1_op`` to ``s2_alu_result`` +84.3 ps, ``s5_round``
       to ``s6_data`` +157.3 ps.
     - 737 ps clock to D in each of the six stages
     - Synthesis at 833 ps, SLVT 2.1% to 14.2% of the partition
     - A seventh stage splitting the multiplier tree, about 200 flops a lane
       (estimate). The result comes one cycle later, which the 32-thread
       issue hides. The bank write then comes 9 cycles after issue, so the
       write-back wait bound drops from 18 to 17 cycles (worst seen 16).
   * - Scalar FMA (``u_scalar.u_fma``)
     - +30.1 ps, ``s1_y`` to ``s2_sum``
     - +10.3 ps, ``s1_x`` to ``s2_sum`` (741 ps clock to D, skew -17 ps)
     - 737 ps
     - Synthesis. The path is 4 ps over the budget and met by its small skew.
     - The same seventh stage, about 200 flops. The result comes 8 edges
       after the operand register instead of 7, with one more scoreboard
       entry, so a dependent uniform instruction waits one more cycle.
       Independent ones still issue every cycle.
   * - Uniform register file read (``u_uniformity.head_q`` to
       ``u_scalar.operand_*_q``)
     - +32.9 ps
     - +11.1 ps (758 ps clock to D, setup 24 ps, skew -15 ps)
     - 737 ps
     - Synthesis. The path is 21 ps over the budget and met by short setup
       and skew.
     - Decode the read selects a stage earlier. Paths into ``decoded_q``
       have 180 ps to spare in r51, so decode writes one-hot selects that
       the issue-queue entries carry. About 290 flops (estimate), no cycle.
   * - SRAM reads into the collector and the instruction buffer's head
     - +477.0 ps, bank to ``c_q``. Instruction buffer +549.8 ps.
     - +405.4 ps with the 240 ps derated read, the macros' clock being
       13.6 ps after the registers'. Instruction buffer +462.3 ps.
     - 240 ps read, then 497 ps to D (estimate, typical-only views)
     - No change
     - None needed
   * - Bank arbiters (into the SRAM address and enable pins, and the
       arbiters' registers)
     - +80.4 ps, ``want_bank1_q`` to the address. With the change order's
       ECO, +36.2 ps on that path and +42.5 ps into ``queue_count_q``.
     - +62.2 ps on the same path (694 ps clock to pin). Arbiters'
       registers +103.0 ps.
     - 723 ps clock to the SRAM pin
     - The change order's priority synthesized with the rest, not patched in
     - SLVT and sizing on the select and address logic in the channel
       mouth's region. No cycle.
   * - Spine hop to the partitions
     - +128.6 ps, return bus ``bus_data_q`` to ``u_pair7`` (518 um at
       0.78 ps/um). Broadcast to ``u_pair0`` +168.4 ps
     - +12.0 ps, ``spine_instr_q`` to ``u_pair0`` with 194 ps of hold
       buffers on it. Return bus to ``u_pair3`` +13.2 ps with 115 ps.
     - 808 ps a hop. The partition keeps its 0.40 ns of outside delay and
       uses 211 of its 408 ps. The top's route stays at about 0.8 ps/um
       with no hold buffer on a far partition's path.
     - The partitions' unused input time. The top's part takes 574 ps.
     - Hold repair off the far paths, and the return bus register moved to
       the centre as planned (it sits near x = 44 um, at the west edge). No
       cycle. Then a repeater flop (see below).
   * - Intake and memory port
     - ``in_valid`` +128.0 ps. ``mem_rsp_valid`` +58.8 ps. ``rst_n``
       +119.7 ps.
     - ``in_valid`` +28.0 ps, ``mem_rsp_valid`` +13.6 ps, ``rst_n``
       +52.7 ps. Outputs +165.5 ps or more.
     - 443 ps inside the intake, 353 ps inside the memory port
     - No change
     - Port registers' clock back to the mean. They sit 21.3 ps early on
       average with a spread of 52.4 ps, against 4.0 and 23.2 ps in
       release 1.1. No cycle.
   * - Register port and scan
     - ``reg_`` +2,291.8 ps, crossings +625.5 ps. Scan ports in ``func``
       +148.7 ps (partition), +182.0 ps (top). Shift +5.74 ns (partition).
     - ``reg_`` +2,360.0 ps, crossings +581.7 ps. Scan ports +106.7 and
       +68.0 ps. Shift +5.77 ns (partition), +6.8 ns at the top's scan
       ports.
     - 2.25 ns on ``reg_clk``, crossings one core period (833 ps), 10 ns
       shift
     - No change
     - None needed
   * - Front end's control (steering, broadcast gate, memory arbiter,
       skew tracker)
     - +63.5 ps, ``head_q`` to the broadcast clock gate. Steering
       +73.5 ps, arbiter +70.3 ps, tracker +124.8 ps.
     - +9.0 ps, ``decoded_q`` to ``entry_q`` (724 ps clock to D, skew
       -51 ps). Broadcast gate +9.7 ps, arbiter +9.9 ps, tracker +37.4 ps.
     - 737 ps
     - Synthesis. The steering path is within the budget and loses its
       margin to the top's skew.
     - The tag lookup moves into the decode stage, with a bypass from the
       steering stage's tag write to the instruction behind it. No cycle.
   * - Clock insertion and spread
     - Partition 207.7 ps mean at SS, spread 31.3 ps. Top 540.8 ps,
       spread 38.8 ps, port registers 23.2 ps.
     - Partition 220.9 ps, spread 30.0 ps. Top 584.6 ps, spread 90.7 ps,
       port registers 52.4 ps.
     - Partition about 250 ps and 30 ps. Top spread 40 ps, port registers
       within 25 ps.
     - The partition meets it. The top does not, and its tight paths pay
       for it.
     - The top's tree rebuilt to release 1.1's spread. That tree needed
       2,611 hold buffers, against 4,410 in r51. No cycle.

The signed-off layouts (r56 and r57) keep the partition's r51 layout and
give the top a new one, with the port registers behind a synchronous reset
held at their edge, the clock trunk's spacing rule kept by the router and the
final extraction as sign-off's. Sign-off reads +36.5 ps in the partition and
+10.0 ps in the top (the front end's control, ``head_q`` into the broadcast
clock gate's enable), and hold +7.8 and +11.4 ps. The run record gives each
class's worst path after these changes.

What the grade costs, and the one fallback that costs cycles:

* **Cells.** A partition synthesizes to 35,492 cells and places 42,779
  (35,116 and 42,456 for the change order's partition in r40). The top
  synthesizes to 29,235 and places 43,509 (29,043 and 41,105). SLVT is 14.2%
  of the partition's cells (2.1% in r40) and 22.0% of the top's (21.6%), so
  the top has about 2,600 cells of SLVT left under its 28%.
* **Power and drop.** The workload run takes 52.76 mW a partition at TT
  against 50.01 mW, and 256.9 nJ against 264.5 nJ because the same work ends
  sooner. The partition's static drop is 0.448% (0.427% in r40). The
  signed-off top (r57) takes 433.58 mW for the block against 410.57 mW, with
  a drop of 2.14% against the 2.3% limit, so the grid on M8 and M9 needs no
  change.
* **Cycle counts.** The bench measures 16.000 thread-operations and 1.000
  uniform instructions a cycle, and 0.938 in the mixed window, as at 909 ps.
  The workload takes 5,838 cycles against 5,812, because the register port
  stays at 200 MHz and each access takes more core cycles.
* **Spine repeater.** A repeater flop for the far partitions adds one edge to
  every path that crosses it. A start then comes at least 6 edges after the
  broadcast register, and the uniform copy is written 4 edges after the scalar
  result register, which is the specification's limit and still two edges
  before a lane can read it. A hold is seen 6 edges after a start and released
  after 8, or 9 where the held lane and the slowest lane both sit behind a
  repeater. The window needs no change, because a lane starts at most once in
  32 cycles and still sees its hold first. The request credit loop grows from
  6 to 8 cycles, so each partition's queue in the memory arbiter needs 8
  entries instead of 6 to keep one partition at a request a cycle. The queue's
  head must then be read by the whole pointer, since release 1.1's choice
  reads entries 2 and 3 for the codes 6 and 7 (design review, row 35). The
  repeater's valid bits take the core reset. Returns reach the lanes one cycle
  later.

RTL freeze
----------

The RTL is frozen at commit ee67d52, the last change to ``rtl/`` (a rewrite
of simulation hot spots that was proved or run equal to the version before).
From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The RTL changes of the change order and
of release 1.1 are the patches in ``eco/``, each applied to a copy.

The outlines that follow from the frozen netlist, by the rules of the
Floorplan section (run r05):

========================= ======================================= ===========
Level                     Outline                                 Utilization
========================= ======================================= ===========
``tiu_lane_pair``         157.248 x 112.320 um, 1.4:1, 13 steps   57% at the floorplan, 59% placed
``atacamite_tiu``         678.672 x 274.86 um, 30.24 um spine     48% of the spine's rows placed
========================= ======================================= ===========

The partition's 34,821 synthesized cells with their scan twins and the six
SRAMs, about 10,100 um2, give 62% in about 16,300 um2. On the 8.64 um height
steps at 1.4:1 the nearest outlines start at 67.8% (12 steps) and 57.1% (13
steps), and the flow takes the nearer, 13 steps. The top's die is set by the
partitions, the channels and the spine, not by its own cells.
