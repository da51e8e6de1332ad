Verification
============

The block is verified at its top level by one self-checking testbench,
``tiu_tb``, written from the Interface and the plan and not from the RTL. It
drives the block only through its ports, as ``dut``, and sees results only in
memory and in the registers. Every expected value comes from the reference
model, ``model/tiu_model.py``, which executes the Interface in program order:
FP32 and integer operations, predicates, uniform steering and tags, the lane
map, memory and the registers.

How the bench works
-------------------

``tests/gen_cases.py`` builds each run's script with the model beside it and
writes it to ``tests/cases/<run>.hex``. A script is a list of 128-bit
records: instructions for the intake, memory images, register accesses,
memory behaviour, resets and checks. The bench plays the records in order.
Instructions go into an intake queue and are offered as fast as the block
takes them, so a script can push a whole program and then act on the
registers while it runs.

Three models surround the block:

* The intake holds ``in_valid`` until the instruction is taken and drives
  noise on ``in_instr`` and ``in_group`` while it is low. It can leave random
  gaps.
* The memory grants request credits up to a set capacity, performs requests
  in random order except that requests to one word go in port order, returns
  loads after a random latency in random order, and sends a return only with
  a return credit. It holds loads of a chosen word or lane when a case asks.
  It is reset with ``rst_n`` and drops its work in flight.
* The register host runs the four-phase handshake on ``reg_clk``, which
  starts at an unrelated phase. It drives noise on ``reg_write``,
  ``reg_addr`` and ``reg_wdata`` while ``reg_req`` is low, since the fields
  need to be stable only while it is high. A register-side reset abandons
  its access.

Inputs change at the falling edge and outputs are sampled at the rising edge,
so the bench does not race the block's clock gates.

Each case ends with a check. The bench first waits until the intake queue is
empty, ``STATUS`` shows both groups idle and the memory port has been quiet
for 128 cycles with nothing queued. It then compares:

* every word of its 256 KB test memory with the model's image, except words
  that the model holds undefined;
* each lane's request stream since the case opened, as a count and a running
  hash of address, load or store, thread and destination, in port order
  (the model computes the same hash in program order, so a dropped, extra or
  reordered request of one lane is caught);
* ``CNT_INTAKE``, ``CNT_BCAST``, ``CNT_UNIFORM`` and ``CNT_START``, which
  count the whole case and so check the steering of every instruction, and
  ``STATUS``.

Results are stored by the programs themselves. Each one ends by storing the
registers it checks, one 2 KB slot a register at ``0x10000`` plus four times
the thread index, or folds several registers into one with a multiply-add
hash first. Every case uses registers tagged uniform and untagged, both
groups and predicated, masked threads.

Port rules are checked in every cycle:

* ``in_ready``, ``mem_req_valid`` and ``mem_rsp_credit`` are low while the
  core is in reset (from the fifth edge after ``rst_n`` is sampled low to the
  fourth after it is sampled high), ``in_ready`` is high in the first cycle
  after, and the eight first return credits come one a cycle from then;
* a request needs a credit, bits 127 to 81 are 0, a load carries no data,
  the tag's address bits match the address, and the memory never holds more
  than eight return credits;
* ``reg_ack`` is low while the register side is in reset, never rises
  without a request, and a read's data stays until the next access's
  acknowledge.

A run prints ``BENCH PASS`` last when nothing missed, and ``BENCH FAIL``
otherwise. Every miss is printed with its case and cycle, and memory misses
give the word, lane and thread. A watchdog ends a run after three million
cycles and every wait ends after 40,000, both as misses.

Runs
----

The bench has twelve runs, chosen by plusargs, which is the most that
sign-off takes. The cycle counts were measured on the RTL with Verilator,
which also runs the bench in sign-off. Before release 1.1 the twelve runs
took 36.1 seconds together on the base revision and 36.8 seconds on the
changed one, one run at a time on a shared machine (load average about 16),
against the 40 seconds that sign-off allows. With the cases added for
release 1.1 they took 27 to 29 seconds on each of the four RTL revisions
below, two revisions at a time (load average about 5).
``pressure`` and ``long`` are the longest at 4 to 6 seconds each. Most of
the time is spent in the lanes.

To build and run the bench locally (add ``rtl/sim/*.sv`` for the SRAM and
clock-gate models)::

    verilator --binary --timing -Wno-fatal --top-module tiu_tb $(cat rtl/files.f) rtl/sim/*.sv \
        tb/tiu_tb_pkg.sv tb/tiu_tb_memory.sv tb/tiu_tb_host.sv tb/tiu_tb.sv
    obj_dir/Vtiu_tb +test=memory

``+trace`` prints every intake transfer, request and return, and
``+script=FILE`` runs another script. ``python3 tests/gen_cases.py`` writes
the scripts again, and ``python3 model/tiu_model.py --seed N`` writes one
random program. All twelve runs also pass in the four-state simulator that
tools/ names, on each of the four revisions below.

The bench runs unchanged on four revisions of the RTL. Each other revision
is built the same way from a copy of ``rtl/`` with patches applied, with the
copy's files in place of those of ``rtl/files.f``:

============================== ==========================================
Revision                       Patches, in order
============================== ==========================================
base                           none
change order                   ``eco/bank_priority.patch``
front end (release 1.1)        ``eco/front_end.patch``
both                           ``eco/bank_priority.patch``, then
                               ``eco/front_end.patch``
============================== ==========================================

For example::

    mkdir -p /tmp/rtl_eco && cp -r rtl /tmp/rtl_eco/
    patch -d /tmp/rtl_eco -p1 < eco/bank_priority.patch
    patch -d /tmp/rtl_eco -p1 < eco/front_end.patch

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - Run
     - Cases
     - Cycles
     - Prints
   * - ``+test=workload``
     - Back-to-back independent two-source lane instructions on all sixteen
       lanes, eight register mixes (same bank, repeated register); then
       independent two-source uniform instructions; then one lane instruction
       in every sixteen intake slots with uniform ones between. Results are
       stored and checked.
     - 5,800
     - ``thread_ops_per_cycle`` (target 16), ``uniform_ops_per_cycle``
       (target 1), ``combined_uniform_ops_per_cycle`` and
       ``combined_thread_ops_per_cycle``; the counters behind them are
       checked (see below)
   * - ``+test=uniform``
     - Uniform writes between lane readers and across a block start; a
       uniform instruction first after a block start; predicated lane writes
       to uniform registers, with the lanes busy and idle; predicated and
       compare instructions with uniform sources; dependent and independent
       uniform chains; uniform hazards at each offset of a full-rate stream.
     - 9,600
     -
   * - ``+test=operations``
     - Every operation on the lanes and on the scalar path with FP32 and
       integer corner operands (signed zeros, subnormals, infinities, NaNs,
       overflow, rounding ties, saturation); unused operation codes; the
       intake's uniform bits set by the sender.
     - 11,500
     -
   * - ``+test=memory``
     - A load and a later predicated write of its register with returns out
       of order; the last return held, then dependent instructions; a masked
       three-source instruction during a return burst, with request credits
       withheld and then trickled; a store then a load of the same address;
       a predicated load to a uniform register; the exact window; lanes 0
       and 1 alone in group 0 send 320 requests, with stores and loads of
       the same words among them, while the memory grants no request
       credit, so that partition 0's six-entry request queue fills, and then
       one credit at a time, so that its read pointer passes entry 5 back to
       0 with the queue full (case 5).
     - 19,000
     -
   * - ``+test=long``
     - A uniform write after 300 lane instructions past a lane read (group
       0), and after 520 at window 127 (group 1), with group 1 running 220
       instructions on alone; then a lane moved from group 1 to group 0 at
       window 16 and a burst of 150 broadcasts into its empty buffers, which
       fills them, then traffic in both groups.
     - 26,500
     -
   * - ``+test=resets``
     - Core resets of 1 and 7 cycles in mid-traffic, each followed by an
       instruction at the first ``in_ready``, a request credit at the first
       counted edge and a load return as soon as it can go; an unknown
       return at the first return credit; core resets during a register
       read at six offsets, in each of 24 cycles after an acknowledge, and
       around a write; register-side resets during accesses while the core
       runs, and an access in the first cycle after; lane instructions of
       both groups in turn from the first ``in_ready`` after a core reset,
       group 1 first after a group 1 broadcast (cases 10 and 11) and group 0
       first after a group 0 broadcast (cases 12 and 13).
     - 15,800
     -
   * - ``+test=registers``
     - Every register after reset; read-only fields; window limits (0, 127,
       wider values); unmapped addresses; counters inside and outside a
       measuring window; a return with an unknown tag; map writes refused
       while instructions wait, taken while a load is in flight but every
       lane has started, and against a burst of uniform instructions.
     - 10,700
     -
   * - ``+test=random +seed=1`` and ``+seed=2``
     - A random program in each group: all operations, immediates,
       predicates and inverted predicates, loads and stores (including two
       threads storing to one word), uniform and lane instructions, with
       random memory latency, credits and intake gaps.
     - 8,100 and 6,400
     -
   * - ``+test=pressure``
     - Eight one-pair loads in flight in every lane with all returns held,
       more than a lane's load trackers, with one thread of each pair masked
       or both active; a reader of the oldest load first, then a writer of a
       loaded register and a predicated load to a uniform register; both
       threads of a pair returning in either order; predicated instructions
       with the odd threads masked while one-pair loads wait; each of the 32
       registers written on the scalar path by one group between the other
       group's write and lane read of it, in both orders; a core reset during
       loads and uniform-operand instructions, then a lane instruction with
       a uniform operand first and more loads; six held lanes that must each
       send exactly the 16 requests that fill a return buffer of eight pairs,
       while the others keep eight loads in flight; the exact window at 37.
     - 28,900
     -
   * - ``+test=murphi``
     - One case for each line of ``tests/cases/murphi_counterexamples.txt``.
     - 16,600
     -
   * - ``+test=banks``
     - The bank priority of both revisions (see Bank priority): a lone result
       write against a stream of reads, two write-backs waiting, a full
       write-back queue, a load's write-back that a pending bit waits for,
       and a core reset while writes wait, with the same sequence first
       after it.
     - 21,600
     -

The workload run measures with ``MEASURE``: it writes a window of n cycles
once the traffic is steady, waits for ``MEASURE`` to read 0 and prints
``32 * CNT_START / n`` and ``CNT_UNIFORM / n``. The lane window is 1,024
cycles, the uniform one 256 and the combined one 512. The last results were
16.000, 1.000, 0.938 and 16.000. The same run gives the activity for power.

The rates that the Interface gives are also checked as counts, because a
lane instruction starts exactly every 32 cycles and the scalar path
completes one instruction a cycle:

========================= ============ ============ ============
Window                    Length       CNT_START    CNT_UNIFORM
========================= ============ ============ ============
lane instructions         1,024        512
uniform instructions      256                       256
combined (1 lane in 16)   512          256          480
========================= ============ ============ ============

A lost bank cycle or a late start in steady state then fails the run,
although every result is right.

The Murphi list is replayed as follows. Each line is one counterexample, the
intake steps of the lockstep model in order, each written as its rule
parameters ``o:OP g:G x:X``, with ``OP`` one of ``UNIFORM_WRITE``,
``BLOCK_START``, ``LANE_READ``, ``LANE_WRITE`` and ``LANE_LOAD``. Model
register x is register 5 + x. A lane read stores what thread 0 of every lane
read, a lane write gives the register a value that differs by thread, and a
load reads a data word. A line that cannot be read stops the generator.

Bank priority
-------------

The bench runs unchanged on both revisions of the bank arbiter, and the model
gives both the same expected values, because it is untimed (see Protocol
models, Reference model). The revisions differ in when a queued write
reaches its bank, and the ports cannot show that. A local build therefore
adds ``tb/tiu_tb_bank_probe.sv``, which binds a probe into every
``tiu_bank_arbiter``::

    verilator ... tb/tiu_tb.sv tb/tiu_tb_bank_probe.sv

The probe follows every queue entry from its push to its write. It asserts
that no write waits more than 18 cycles, the limit in the Interface
(Write-back wait), and ``+bank_wait_limit=N`` sets another limit. At the end
of a run it prints a ``BANKS case`` line for each case with the figures
below, and ``+bank_trace`` prints every wait of 8 cycles or more. Sign-off's
bench list leaves the probe out, because it reaches inside the block and a
netlist has no arbiter to bind it to. The arbiter's own assertion that no
read is granted for a word with a queued write runs in every build,
sign-off's included.

Most cases of ``banks`` use the sequence in which the change's first long
wait was found: predicates p0 = (t & 1) == 0, p1 = (t & 2) == 0 and
p2 = (t & 5) == 4 of the thread t, ``r26 = (t & 0xfc) + 0x400``, then
``LD @p1 r19``, ``LD @p2 r17`` and ``LD @!p1 r14`` at ``[r26 + 0x200]``,
``IMAD @p1 r8 = r3 * r4 + r3`` and ``IMAD @p0 r23 = r14 * r18 + r2``. Up to
the reset of case 5, lane 0 is alone in group 0, so that it meets the memory
port as a one-lane bench does, and group 1 runs the same on fifteen lanes.
Results are folded and stored as in every run. The figures from the probe
were:

.. list-table::
   :header-rows: 1
   :widths: 6 42 26 26

   * - Case
     - What it does
     - Base revision
     - Changed revision
   * - 1
     - The sequence at memory latencies 20 and 27, group 0 first and alone
       on the port. A lone result write waits while reads of its bank wait.
     - no wait, at most 1 entry held
     - longest wait 15 cycles (lane 0, bank 0, latency 20, a lone result
       write), 2,190 writes waited
   * - 2
     - Six three-source instructions with every odd thread masked, so that
       each pair also reads its old destination word, then two dependent
       ones. Writes of both banks queue behind reads and win as two.
     - no wait, at most 1 held
     - 2 held in 1,424 cycles, longest wait 8, shortest gap from a result's
       push to the next read of its word 19 cycles
   * - 3
     - Every lane's returns held, then released into back-to-back results,
       so that merged load writes meet results in flight.
     - 4 entries used (held plus reserved)
     - 4 used, 2 held, longest wait 4
   * - 4
     - A load with its last return held, two instructions of reads, then an
       instruction that waits on the load's pending bit and a store of its
       result, twice.
     - no wait
     - longest load wait 6, longest result wait 9
   * - 5, 6
     - A 1-cycle core reset 782 cycles into the sequence, while writes of
       group 1 wait, then the sequence first after the reset.
     - 7 entries dropped by the reset, none waiting
     - 35 entries dropped, 30 of them waiting, and no stale value after it

Over all twelve runs, the probe found no wait at all on the base revision and
never more than one entry held, and a shortest gap of 20 cycles from a
result's push to the next read of its word. On the changed revision the
longest wait outside ``banks`` was 9 cycles (``long``), the longest load
wait 6 (``memory``), at most 2 entries were held, and the shortest gap was
19 cycles, in ``banks`` case 2. No run on either revision went over the limit,
and every run passed. The runs with the cases of release 1.1 gave the same
figures, on the change order alone and with the front-end patch as well.

The workload run gives the same figures on both revisions, with the counters
behind them exact:

========================================= ============= ================
Figure                                    Base revision Changed revision
========================================= ============= ================
``thread_ops_per_cycle`` (target 16)      16.000        16.000
``uniform_ops_per_cycle`` (target 1)      1.000         1.000
``combined_uniform_ops_per_cycle``        0.938         0.938
``combined_thread_ops_per_cycle``         16.000        16.000
========================================= ============= ================

Under the change the workload's writes waited up to 4 cycles, and two
entries were held in 448 cycles, without a lost start.

Four-state reset check
----------------------

``scripts/reset_x_check.py`` runs ``tests/reset_x/tb_reset_x.sv`` in the
four-state simulator, on the RTL or on the placed netlists of the top and
the partition. Both resets are low from time zero for 64 cycles, and a little
traffic follows their release. From the eighth cycle of the reset on, none
of these signals may be unknown just before a rising edge:

===================== =========================================================
Where                 Signals
===================== =========================================================
top ports             ``in_ready``, ``mem_req_valid``, ``mem_rsp_credit``,
                      ``reg_ack``
partition outputs     ``trk_start``, ``mq_valid``
partition inputs      ``bc_valid``, ``bc_lane_en``, ``cfg_group``, ``trk_hold``,
                      ``ur_valid``, ``mq_credit``, ``mr_valid``
===================== =========================================================

The first instruction offered after the release is a ``TID`` of group 1,
taken at the first ``in_ready``, and the next lane instruction is a ``TID``
of group 0. ``bc_valid`` must rise at all eight partitions at once, and for
these two broadcasts ``bc_lane_en`` must name exactly the lanes of the group
under the reset map (lanes 8 to 15, then lanes 0 to 7), ``cfg_group`` must
read 0xFF00 and ``bc_instr`` must carry the ``TID`` and its destination.

The front-end patch of release 1.1 gives the broadcast register's group a
reset. The bench's cases for it (``resets`` cases 10 to 13) and this check
show the same outcome on both sides of the patch. The last runs all passed:

============================================= ==========================
Design                                        Result
============================================= ==========================
RTL, each of the four revisions               pass
Top and partition netlists, base revision     pass
Change order's top and partition              pass
Front-end top, base partition                 pass
Front-end top, change order's partition       pass
============================================= ==========================

Two more runs start with every flop unknown and both pins high: in one,
``rst_n`` is sampled low at one edge and ``reg_rst_n`` 20 ``reg_clk`` cycles
later, and in the other both are low together for one ``reg_clk`` cycle. Every
run also reads ``WINDOW``, ``GROUP_MAP``, ``MEASURE`` and ``STATUS`` after
reset. Three of these runs fail and stand in ``signoff/pending``, where the
check reports them as pending:

* On the RTL the core-first run fails on ``trk_hold``, unknown for one cycle
  after the one-edge core reset. The skew tracker's window thresholds load
  ``WINDOW`` at the reset edge, before it holds its reset value. No lane has
  work in that cycle.
* On the netlists both runs fail, because the register side's request flop is
  unknown until its own reset and in four states the core takes that unknown
  value into the registers. In two states the handshake keeps the core from
  serving it, which the unit bench below shows from every leftover state.

The register port has a unit bench of its own,
``tests/unit/reg_port/tb_reg_port.sv``, which starts the reset tree, the port
and the register block from every combination of their handshake flops and
synchronizer stages and from 8,000 random states, applies both resets in
either order and with one to eight sampled lows, and checks that the core
performs no access before the host's first and that every register then
reads its reset value. ``make check-reg-port`` runs it on the RTL copies of
releases 1.2 and 2.1 (106,348 power-ups each, all passing), and ``make
check-reg-port-selftest`` shows it failing on ``rtl/``, which lacks the
register port's patch (23,413 power-ups with an access that no host made).

Design review coverage
----------------------

The rows are those of the design review. Rows without a run are covered by
other checks of the project, as the review says.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Where the bench covers it
   * - 1
     - ``uniform`` case 1 (read, write, read in both groups, with the lanes
       four instructions behind, and across a block start); ``murphi``
   * - 2
     - ``uniform`` case 2 (``u5 = 7``, predicated multiply to r5, then a
       vector read of r5)
   * - 3
     - ``uniform`` case 2 (predicated add and multiply on uniform sources,
       integer and FP compares of uniform registers)
   * - 4
     - ``long`` case 2 (150 broadcasts into empty buffers)
   * - 5
     - ``memory`` case 1 (load, then a predicated write of the same register,
       returns out of order; two loads of one pair)
   * - 6
     - ``memory`` case 1 (last return held, then two dependent instructions)
       and ``banks`` case 4 (the load's write queued behind reads), on both
       revisions
   * - 7
     - ``long`` case 1 (group 1 runs 220 instructions while group 0 idles)
       and case 2 (group 0 runs 156 while group 1 idles)
   * - 8
     - ``uniform`` case 1 (a uniform instruction first after a block start);
       ``registers`` cases 5 to 7 (map writes while instructions wait, while
       a load is in flight, against uniform traffic, and when idle)
   * - 9
     - ``resets`` cases 1 to 5
   * - 10
     - ``resets`` cases 6 to 9
   * - 15
     - ``uniform`` case 3
   * - 16
     - ``memory`` case 2
   * - 17
     - ``workload`` (eight register mixes at 16.000)
   * - 18
     - ``uniform`` case 3 (hazard stalls at offsets 0 to 7 of a full-rate
       stream), ``long`` case 2 (intake held by full buffers), random intake
       gaps in the random runs
   * - 20
     - ``long`` case 1 (group 1 passes 520 instructions at window 127)
   * - 22
     - Not run: the size is a package parameter, which the bench may not
       override. ``CONFIG`` is checked to read 16.
   * - 23
     - ``registers`` cases 2 and 4 (window 0, unmapped addresses, unknown
       return tag)
   * - 24
     - ``workload`` (separate windows; the combined rate is printed)
   * - 27
     - ``long`` case 1 (after 300 lane instructions in group 0 and after 520
       in group 1; group 0's last stores must have left 3,000 cycles after its
       lanes could have finished)
   * - 28
     - ``memory`` case 3 (r5 uniform 7; a load to r5 with thread 0 active,
       thread 1 masked and whole pairs masked; two instructions with uniform
       sources; then r5 read and stored)
   * - 29
     - ``uniform`` case 2 (scalar writes then a predicated lane write to the
       same register, with lanes busy and with lanes idle)
   * - 30
     - ``long`` case 2 (lane 8 moves after group 1 ran 220 more instructions
       than group 0; group 0 then runs 156)
   * - 31
     - ``memory`` case 3 (store then load of the same word in the next
       instruction, two threads of one lane sharing a word) and the request
       stream check in every case, against a memory that reorders other
       addresses

The five cases of the second review are rows 27 to 31. The first is run with
group 0 as written there, and again in group 1 past 512 instructions. The
fourth is run as written: group 1 ran long and group 0 not at all, at window
16, and group 0 then runs more than 128 instructions.

How the checks were shown to fail
---------------------------------

Each check was seen to miss once on a bad input:

* a register expectation changed in a copy of the ``registers`` script
  (``STATUS`` read as ``0xff``), and the lane window's ``CNT_START`` of 512
  changed to 511 in a copy of the ``workload`` script;
* one expected memory word and one lane's request hash flipped in a copy of
  a random script;
* the watchdog cut to 2,000 cycles, and a run with no script;
* the probe's wait limit set to 14 cycles (``+bank_wait_limit=14``) on the
  changed revision, where ``banks`` case 1 then stopped on a wait of 15;
* in a copy of the bench, the reset monitor moved one edge early, the host's
  held read data inverted in bit 0, and one request credit in 97 left
  uncounted by the memory (all three checks then missed in ``resets``);
* an early version of the RTL, in which uniform values read as 0 on the
  lanes, and the present one in the exact-window case below;
* each case of ``pressure`` except the window at 37 against a mutant of the
  present RTL from sign-off's mutant check (see Mutants).

The cases of release 1.1 were run alone, in a script that held only them,
against copies of the front-end revision with one fault each:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Check
     - Fault
     - Miss
   * - ``memory`` case 5
     - Seven request credits for each partition, one more than its queue
       holds
     - groups never idle after the burst. Requests written over in the full
       queue were lost and others sent twice, so loads never completed.
   * - ``memory`` case 5
     - The queue's read pointer runs on from entry 5 to 6 and 7
     - the same
   * - ``memory`` case 5
     - Lane 0's request hash flipped in a copy of the script
     - lane 0's request stream (288 requests)
   * - ``resets`` cases 10 to 13
     - The broadcast register leaves reset ten cycles after the rest of the
       core
     - case 11: groups never idle, since the lanes did not get the first
       broadcasts. ``resets`` case 2 misses the same way.
   * - ``resets`` cases 10 to 13
     - The first broadcast after a reset takes its lanes from the group
       register's reset value (group 0)
     - case 11: groups never idle. The ``resets`` run of release 1.0 passed
       on this copy.
   * - Four-state reset check
     - The lane enables of the broadcast and spine registers without reset
     - ``bc_lane_en`` unknown from the first sample
   * - Four-state reset check
     - The two broadcast faults above
     - first broadcast at lanes 0 to 7 (both faults), and the second with
       the wrong instruction (late reset)

Coverage
--------

With Verilator's line coverage over the nine runs, 2,296 of 2,345 RTL lines
and branches were reached (97.9%). What was missed is the constant function
that lists the built lanes, the size-1 arm of the partition's request merge
and one function of the multiply-add datapath. Sign-off measures coverage its
own way, so this figure is only a guide.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. A trial on the RTL before
its simulation rewrite caught 26 of 30 and 9 of 20. The survivors were read
for what each changes at the ports, and were answered with new cases where
the ports can show it. The design and the draw were not changed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Mutant
     - Answer
   * - 2
     - load tracker: a pair issued is not counted (``in_trk`` compare stuck
       at 0)
     - ``pressure`` case 1: eight loads in flight in every lane, readers of
       the early ones first. Not drawn again on the rewritten RTL.
   * - 7
     - collector slot reset lost (``want1_q``)
     - ``pressure`` cases 4 and 5: a core reset during loads and three-source
       instructions, then loads at once. Not drawn again.
   * - 11
     - window threshold less one, bit 6 stuck at 1
     - None: see below.
   * - 30
     - bank read arbiter finds no read at one age
     - ``workload``: the counters behind the figures are checked exactly.
       Its twin on the present RTL fails there (``CNT_START`` 506, not 512).
   * - 90
     - an ``LD`` starts with no free load tracker
     - ``pressure`` case 1, with the returns of every lane held
   * - 91
     - reset value of the uniform pre-read flag inverted
     - ``pressure`` case 5: a lane instruction with a uniform operand is the
       first after a core reset
   * - 93, 105
     - return-buffer entry sealed at allocation, or at reset
     - ``pressure`` case 2 (odd threads masked while returns wait). Not drawn
       again.
   * - 95, 104
     - load tracker never allocated, or marked done by another load
     - ``pressure`` case 1. Not drawn again.
   * - 96
     - reset term lost in the clock enable of a uniform copy
     - None: see below.
   * - 98
     - register port captures the request fields in every cycle
     - The host now drives noise on the fields while ``reg_req`` is low. The
       mutant still survives: see below.
   * - 101
     - uniform copy written by the other group (or with no write)
     - ``pressure`` case 3, each register in both group orders
   * - 103
     - return buffer: second thread marked present in the wrong cycles
     - ``pressure`` case 2
   * - 109
     - clock enable of a write-back queue entry always on
     - Base revision: none, see below. Not drawn again. Changed revision:
       ``banks`` cases 1, 2, 3 and 6, and eight other runs.

Four kinds of mutant change nothing that the ports can show, so no test was
forced on them:

* A threshold bit (trial 11). ``reach_window`` is used only in the cycle after
  a lane starts an instruction. A lane steps 16 pairs, one every other cycle,
  before it can start again, and from the second cycle the hold comes from
  the exact threshold. A late hold of one cycle cannot let a lane start.
* The reset term of a clock enable of registers without reset (trial 96).
  A uniform copy is written on the scalar path before any lane reads it as
  uniform, and every tag is clear after a reset.
* The register port's field capture (trial 98). The fields are used only
  while the port waits for the core or retries after a core reset, and the
  host holds them stable then, since ``reg_req`` is high from the capture
  until ``reg_ack``.
* A write-back queue entry clocked in every cycle (trial 109), on the base
  revision. A queued write always wins the bank, so the queue never holds
  more than one entry, and the entry keeps its value for the one cycle in
  which it is written.

The reason for trial 109 does not hold under the change order. There a lone
write waits while reads of its bank wait, and an entry clocked in every cycle
takes whatever the write-back bus carries in the meantime. We ran the bench
against a copy of the changed RTL with the clock enable of entry 0 of bank 0
of lane 0 (the drawn instance) held on. ``banks`` missed in cases 1, 2, 3 and
6 (27 misses, words stored by lane 0 and its request hash), and so did
``workload``, ``uniform``, ``operations``, ``memory``, ``long``, ``pressure``
and both random runs. ``resets``, ``registers`` and ``murphi`` passed.
Sign-off's own mutant check on the change order's partition draws the same
mutant as its trial 109 and catches it with ``workload`` (run r33 of the run
records); its survivors there are the other five of the base partition's.

With the new cases and checks, the mutant check on the present RTL and its
default draw gave:

========= ============== ============== ==========================
Draw      Trial          Now            Needed
========= ============== ============== ==========================
all       26 of 30       28 of 30       26
control   9 of 20        18 of 20       14
========= ============== ============== ==========================

``pressure`` caught four of the control mutants (an ``LD`` started with no
free tracker, the uniform pre-read flag's reset value, a tracker's done flag
held in reset, and the uniform copy written by the other group), and
``workload``'s counter checks one of all modules. The survivors are the
threshold bit and the register port's field capture above, the reset term of
a uniform copy's clock enable, and bit 4 of a load tracker's pair count. That
count reaches 16 only if all 16 pairs of one load are owed at once. The
return buffer holds eight pairs, and we found no port sequence that reaches
it.

The table above is the top's draw. The partition's own draw (sign-off's
mutant check on ``tiu_lane_pair``) caught 25 of 30 at first. The six held
lanes of ``pressure`` case 6 then caught a return-buffer entry that every
allocation overwrote (each lane was left seven entries and sent 14 requests,
not 16), which gave 26 of 30 and 17 of 20. The four survivors change nothing
that the ports can show:

* The seal of return-buffer entry 7 cleared only at allocation. The odd
  thread of a pair always issues in the cycle after the even one, so the seal
  reads the same whenever the entry is valid, and it is read only then.
* The round-robin between the two lanes of a pair inverted. Each lane's
  requests stay in program order, and the Interface gives no order between
  the lanes of a pair, so only timing changes.
* The multiply-add's zero-addend term of the subtract decision. A zero addend
  subtracted as an all-ones frame still gives the product exactly.
* Bit 66 of the rounding-increment sum. In a subtraction it is set only for a
  negative sum, whose magnitude comes from the other sum, or for an exact
  cancellation, whose result is forced to +0.

A separate comparison of ``tiu_fma`` against copies with the last two
mutants, 3,000,000 vectors aimed at zero addends, exact cancellation and
large addends, found the mutated signals different in about 450,000 and
980,000 vectors and the outputs never different.

Known misses
------------

None of the twelve runs misses on any of the four revisions of the present
RTL.

An earlier form of the front-end patch cleared the sum tree of
``tiu_skew_tracker.sv`` with ``level_sum = '{default: '0};``, a default
pattern for an array of two unpacked dimensions. Verilator 5.046 refused it,
so the bench did not build on the front-end revisions, while the four-state
simulator took it and all twelve runs passed there. The patch now clears the
array in a loop, which gives the same netlist, and sign-off's bench check
builds and runs the bench in Verilator on it (see the run record of release
1.1).

Readings of the Interface
-------------------------

Where the Interface leaves a choice, the model and bench read it as follows:

* A lane has started an instruction once it begins its threads, after any
  wait for a pending load, so a lane waiting on a load counts the load and
  not the instruction after it.
* A read that meets a core reset returns the old value if ``reg_ack`` rises
  before the core enters reset, the reset value if it rises more than three
  ``reg_clk`` periods after, and either in between.
* ``FMIN`` and ``FMAX`` return a subnormal operand as a zero of its sign.
* The register host keeps a request up for two ``reg_clk`` edges after it
  sees ``reg_rst_n`` low, until the register side is in reset. The register
  side first samples the host's next request at the edge at which it leaves
  reset, or later.

What is not covered
-------------------

* The size-1 build, the scan chains and any netlist: other checks of the
  project cover them. The patched revisions are run only as RTL.
* After a core reset the registers are undefined, so a lane instruction that
  also reaches the lanes of the other group is seen only where that group
  does not write the register again. In ``resets`` cases 11 and 13 the
  other group's first broadcast writes the same register, so a first
  broadcast that reached every lane would pass there. The four-state reset
  check sees it at the partition ports after the first reset.
* The wait of a queued write is seen only by the probe of local builds, which
  sign-off's bench list does not hold. The 18-cycle limit is held by the
  runs listed above, not proved for every program.
* Transfers in the four cycles between ``rst_n`` being sampled low and the
  core entering reset are made but not judged, and nothing is checked of
  instructions that were in flight at a reset.
* A register-side reset is not checked for its effect on ``reg_rdata``.
* Loads with unaligned addresses, memory above 256 KB and two lanes storing
  to one word are never generated, since the Interface gives no order
  between lanes.
* Timing between the clocks is exercised only at the one phase of
  ``reg_clk`` and with the given periods, so the limit on the ``clk`` period
  in the Interface (Clocks and resets) is not checked.
* Predicates kept across a ``BLOCK``. The model treats a group's predicates
  as undefined after a ``BLOCK``, so no program reads one before writing it.
* An offer withdrawn or changed before it is taken, since the intake model
  holds ``in_valid`` until the take.
* The rd field of a store's tag, which the request hash leaves out.
