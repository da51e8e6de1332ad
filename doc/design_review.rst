Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it step by step, recomputed its budgets and reported only faults that they
could show with a failing case. Every finding was taken, and the plan now
carries each fix. A second review of the plan on the same terms found the five
cases in rows 27 to 31, and the plan carries those fixes too. The change
order was reviewed on the same terms before design work on it, with the
requirements and the changed plan; its findings are rows 32 and 33. The
front-end patch of release 1.1 was reviewed on the same terms, with the
requirements, the plan and the patch; its finding is row 34. The speed grade's
plan and its RTL were reviewed on the same terms, and its findings are rows 35
to 37.

A case is serious where it loses data, hangs the block or misses a target, and
minor otherwise. The last column names the bench run or check that covers
each row, or says that it is still planned. A later change to the
architecture gets the same review, and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``L1 v = v * u7``, ``U2 u7 = u7 + 1``, ``L3 v = v + u7`` in one group.
       U2 waited for the lanes to start the lane instruction after L1, which
       is L3, queued behind U2, so the block hung. With the read-ahead the wait
       also ended while L1 still read u7, and threads 10 to 31 got the new
       value.
     - serious
     - Lanes latch their uniform values when an instruction starts, and
       ``trk_start`` pulses at the start, not at the read-ahead. A uniform
       write waits until every lane of the group has started the last earlier
       reader.
     - bench run ``uniform`` case 1; the Murphi replay run is listed open
   * - 2
     - ``u5 = 7``, then ``@p0 r5 = a * b`` with p0 set in threads 0 to 15.
       Threads 16 to 31 kept a stale bank value instead of 7.
     - serious
     - The front end marks a destination tagged uniform (``ud``), masked
       threads take the latched uniform value, and the instruction counts as
       a reader for row 1.
     - bench run ``uniform`` case 2
   * - 3
     - Steering ignored divergence and predicate writes. A uniform add inside a
       masked region wrote inactive threads, and a uniform compare wrote a
       predicate that the scalar path cannot deliver.
     - serious
     - Divergence reaches the block only as predicates, with no hidden active
       mask. Predicated, predicate-writing, memory and thread-index
       instructions never go to the scalar path.
     - bench run ``uniform`` case 2
   * - 4
     - With a broadcast every cycle, the two-entry staging register of the
       instruction buffer overflowed at the third read (about cycle 35) while
       the tracker still counted 96 free entries.
     - serious
     - A group gets a broadcast at most every other cycle. The write owns the
       SRAM port, the read takes the free cycle, and an entry is freed at the
       start.
     - bench run ``long`` case 2 (150 broadcasts into empty buffers)
   * - 5
     - ``ld r5``, then ``@!p0 r5 = r2 + r3``. The late return overwrote the
       newer value. Two thread returns to one pair also raced their
       read-modify-writes.
     - serious
     - The sequencer waits on a pending destination, returns are merged by
       thread pair and written once, and the pending bit clears at the bank
       write.
     - bench run ``memory`` case 1
   * - 6
     - Under the change order a read passed a lone queued write of the same
       word and read stale data. A same-word compare in the ECO would cost
       about 190 of the 250 cells.
     - serious
     - Built into the base revision. Pending bits clear at the bank write and
       the arbiter's selects come from flops.
     - bench run ``memory`` case 1 on the base revision; the changed revision only by the partition's unit bench with the patch applied
   * - 7
     - Group 0 ran 200 instructions while group 1 sat at position 0. Group 0
       was held, its buffers filled and the shared intake stopped.
     - serious
     - The slowest position, the holds and the grant are kept per group, over
       that group's lanes.
     - bench run ``long`` cases 1 and 2
   * - 8
     - Tag clears and map changes through the register port landed at no
       defined point in the stream. A late clear wiped a new block's first
       uniform tag, and a map change gave lane 7 the uniform copy of group 0.
     - serious
     - A ``BLOCK`` instruction clears its group's tags in stream order. Map
       writes are taken only while both groups are idle.
     - bench runs ``uniform`` case 1 and ``registers`` cases 5 to 7
   * - 9
     - Core reset alone. Request credits restarted at 0 while the memory owed
       none, so the first load never left, and returns in flight landed in
       lanes under reset. The partitions left reset a cycle after the top.
     - serious
     - The memory side is reset with the core (see the integration notes).
       Reset reaches every flop through the same number of stages, and the
       port behaviour is stated against its latency.
     - bench run ``resets`` cases 1 to 5
   * - 10
     - Register-port crossing under resets. A core reset just after an
       acknowledge cleared the read data. A register-side reset cleared the
       held address and data while the core could still see the request.
     - serious
     - The held fields are flops without reset, the core-reset status is
       synchronized to ``reg_clk``, and the core serves a request only after
       it has seen it low.
     - bench run ``resets`` cases 6 to 9
   * - 11
     - Tracker loop. Update, eight-way minimum, compare and grant in one cycle
       closed at about 1.14 ns in LVT in a trial synthesis, against 909 ps.
     - serious
     - The group's slowest position is registered from the registered
       positions, one cycle older, which can only under-read.
     - placed timing of the top at SS, +8.7 ps (run r04)
   * - 12
     - No clock-latency plan across the boundary. About 2,000 registered
       partition inputs saw 100 to 230 ps of hold deficit, some 15,000 hold
       buffers.
     - serious
     - The partition's insertion delay is budgeted (about 250 ps at SS), and
       the top balances its boundary registers to it from the partition's
       timing views.
     - planned: flat timing at SS and FF after the clock trees, and the hold-buffer count in the run table
   * - 13
     - A bank channel of 12 x 42 um held about 600 write-back flops and 740
       hold buffers, 94 to 98% of its usable rows, with no room for the change
       order.
     - serious
     - Write-back queues and arbiters move to the channel's mouth, only the
       select, merge and hold buffers stay in the channel, and the instruction
       buffers move to the side edges.
     - first partition placements (runs r02, r04): cell density 6 to 7% in the channels and 21 to 25% at their mouths
   * - 14
     - Top drop share. The SRAMs alone draw 1.2 W/mm2. With a 2% share and one
       feed point a bump, the top read about 2.0% from the SRAMs alone.
     - serious
     - The limit is shared as 0.7% in a partition and 2.3% at the top. The top
       is fed along its M9 straps under 40 um bumps, partitions are fed at the
       top's M7 crossings, and the partition's M6 strap pitch is a whole number
       of band periods.
     - planned: static drop at both levels in sign-off
   * - 15
     - A dependent uniform instruction read its source before the write.
     - serious
     - Scoreboard and bypass on the scalar path. The one-a-cycle target is
       for independent instructions.
     - bench run ``uniform`` case 3
   * - 16
     - The sequencer had no stall for late operands, a full request queue or
       write-back space. A masked three-source instruction needs more than 32
       cycles.
     - serious
     - Those stalls are in, and an instruction takes at least 32 cycles.
     - bench run ``memory`` case 2
   * - 17
     - With two thread-pair slots, repeated ``FADD r1 = r2 + r4`` ran at 0.67
       a cycle.
     - serious
     - Four pair slots, with read-ahead, FMA latency and queue wait under 32
       cycles.
     - bench run ``workload``, 16.000 thread-operations a cycle over eight register mixes
   * - 18
     - A stall at the centre against two spine registers. Instructions in
       flight had nowhere to go.
     - minor
     - A landing buffer of eight entries against a six-cycle credit loop, with
       credits back to the west edge.
     - bench runs ``uniform`` case 3, ``long`` case 2 and the random runs
   * - 19
     - Registering ``scan_en`` at the partition pins would shift chain data
       onto every SE pin.
     - minor
     - The scan ports are exempt from the pin-register rule, and ``scan_en``
       gets a buffer tree.
     - the scan-shift check on the placed partition (eight chains shift); the top's chains after routing are planned
   * - 20
     - Positions and hazard records wrap.
     - minor
     - Positions of 9 bits, compared by modular difference. Records expire
       (row 27).
     - bench run ``long`` case 1
   * - 21
     - Gated flops with a synchronous reset saw no clock during reset.
     - minor
     - Every clock gate's enable includes its domain's reset.
     - the four-state reset check on the RTL and on the placed netlists
   * - 22
     - With one lane a partition, the missing lanes stalled the tracker.
     - minor
     - The tracker and the lane map follow the size parameter.
     - the partition's and front end's unit benches at size 1, with a copy of the package; the top bench cannot override the size
   * - 23
     - Error inputs: a window of 0, unmapped addresses and returns with
       unknown tags.
     - minor
     - A window of 0 is taken as 1. An unmapped address is acknowledged and
       reads 0. An unknown return is dropped and sets a sticky error bit.
     - bench run ``registers`` cases 2 and 4
   * - 24
     - Sixteen lane operations and one uniform instruction a cycle cannot
       pass one intake slot a cycle together (at most 15 uniform in 16 cycles
       while the lanes run at 16).
     - minor
     - Separate measuring windows for the two targets, and the combined rate
       is printed.
     - bench run ``workload`` (separate windows, combined rate printed)
   * - 25
     - The SRAM area was taken as 3,440 um2 against 3,531 from the LEF
       outlines. Mirrored partitions and rounded placements missed the top's
       track grid.
     - minor
     - Area corrected. The partition height moves in 8.64 um steps, and
       placements are snapped, with the mirrored copies' offset.
     - the target check's reserved-band item on the placed partition (run r04); on the routed top, planned
   * - 26
     - The centre arbiter needed about 2,140 wires along the spine, which
       holds about 820 tracks.
     - minor
     - One shared return bus with a valid bit a partition, and the requests on
       the reserved M6 bands.
     - planned: the top's global-route congestion
   * - 27
     - Hazard records held 9-bit positions and never expired. After 300
       further instructions a uniform write saw a record 212 ahead of the
       slowest lane and waited for ever.
     - serious
     - A valid bit a record, and a sweep of one record a group every cycle
       that clears each record the group's slowest position has passed. An
       invalid record never blocks.
     - bench run ``long`` case 1
   * - 28
     - A predicated load to a uniform-tagged register. Its masked threads need
       the latched uniform value, but both latched sets are reused before the
       returns arrive, and a wholly masked pair gets no return and so no
       write.
     - serious
     - Masked threads of such a load end with the uniform value, which they
       take while the load issues. A wholly masked pair is written then, and a
       partly masked pair's return-buffer entry is filled then.
     - bench run ``memory`` case 3
   * - 29
     - A predicated write latched its destination's uniform value before that
       value arrived, because the broadcast wait covered only uniform sources.
     - serious
     - The same broadcast wait for a lane instruction whose destination is
       tagged uniform.
     - bench run ``uniform`` case 2
   * - 30
     - A lane moved to the other group kept its old position, which could hold
       its new group for good.
     - serious
     - A taken map write restarts the window. Positions, slowest-position
       registers and sent counts go to zero and hazard records are cleared.
     - bench run ``long`` case 2
   * - 31
     - The order of a store and a load to one address was undefined.
     - serious
     - Each lane's requests leave in program order, and the memory performs
       requests to one address in port order (see the Interface, Memory port).
     - bench run ``memory`` case 3 and the request-stream check of every case
   * - 32
     - Change order: after ``IMAD @p1 r8`` whose last active pair writes bank
       0, ``IMAD @p0 r23 = r14*r18+r2`` (every pair with a masked thread, so
       four reads a pair) kept a bank-0 read waiting in every cycle. The lone
       write of ``r8`` waited 16 cycles, past the plan's limit of 15. The
       plan's cycle counts did not match the design, and its bound for a
       lone write was left to runs.
     - serious
     - The plan gives the real margin (push to next read of the word at
       least 19 cycles, so a wait of at most 18) and the drain argument that
       bounds a lone write under the change (at most three reads of a bank in
       four cycles from one lane). The changed revision's bench asserts the
       bound on every queued write.
     - bench run ``banks`` case 1 on both revisions, with the wait probe
       of local builds (longest wait 15 cycles, shortest gap 19)
   * - 33
     - Change order: the reason given for leaving mutant trial 109 (a queue
       entry's clock enable stuck on) untested was that the queue never holds
       more than one entry. Under the change an entry waits while other
       results pass on the push bus, and would take their values.
     - minor
     - The changed revision's bench runs the sequence of row 32 and checks
       ``r8``, which kills trial 109.
     - bench run ``banks`` on the changed revision with trial 109 applied by
       hand (cases 1, 2, 3 and 6 fail)
   * - 34
     - Release 1.1: the comment on the new reset of the broadcast's group
       register said that the group selects downstream logic from the first
       cycle after reset. It does not. Both readers qualify it with the
       broadcast's valid bit, which is 0 until the first broadcast, seven
       cycles after the reset at the earliest, and in lockstep runs of the
       RTL before and after the patch the old unknown or stale group never
       reached a port or an internal control signal.
     - minor
     - The comment gives the real reason: the reset keeps the group known in
       four-state runs, and its readers also need the valid bit.
     - the four-state reset check on the RTL and the netlist of release 1.1,
       and ``resets`` cases 10 to 13
   * - 35
     - Speed grade: the spine repeater's fallback says that each partition's
       queue in the memory arbiter needs 8 entries instead of 6. The queue's
       head choice of release 1.1 reads entries 2 and 3 for the pointer codes
       6 and 7, so with the queue depth set to 8 the seventh and eighth
       requests of every eight repeat older ones. With that depth on the
       grade's RTL, one partition loading alone at full rate never let its
       group go idle, and the bench's ``memory``, ``banks`` and ``workload``
       runs failed.
     - serious
     - The fallback must also read the queue head by the whole pointer, which
       drops the shortcut of release 1.1 and its note in the Interface. With
       that choice and a repeater flop on every path of ``u_pair3`` and
       ``u_pair7``, one far partition alone sends 1.000 requests a cycle,
       against 0.750 with six entries, and every bench run passes.
     - the review's directed case of one partition alone on the port, on
       scratch copies of the grade's RTL; no bench run, since the fallback is
       not built
   * - 36
     - Speed grade and Paths and cycle counts: the hold release is given as
       6 edges after the slowest lane's start, and as 8 with the repeater.
       The window thresholds are registers of their own between the
       slowest-position register and the hold register, so in the grade's RTL
       the release comes 7 edges after the start, counted as the hold set's 4
       edges are. With a repeater flop on ``u_pair3``, a lane there held by a
       lane of ``u_pair0`` was released after 8 edges and one held by the
       other lane of ``u_pair3`` after 9.
     - minor
     - The table names the threshold register and gives 7 edges, and the
       fallback gives 8 or 9 (9 where both lanes sit behind a repeater). A
       later release only holds a lane longer, so no rule changes.
     - the review's window case of two lanes alone in a group, on the grade's
       RTL and on a scratch copy with the repeater, with every lane's starts
       and holds logged
   * - 37
     - Speed grade: the Interface, Clocks and resets, gives ``clk`` only as
       0.909 ns and does not mention release 2.0, whose sign-off
       configuration and bench run at 0.833 ns. A test written from the
       Interface would clock release 2.0 9% slow, and the workload's cycle
       count differs with the period (5,812 cycles at 0.909 ns, 5,838 at
       0.833 ns) because the register port stays at 200 MHz.
     - minor
     - The Interface gives each release's core period.
     - the grade's bench at 0.833 ns, all twelve runs

The review of the front-end patch worked these cases through it, each in
lockstep runs of the RTL before and after the patch and of the ECO netlist
against the patched RTL, with no other fault:

* A request burst that fills a partition's six-entry queue and wraps its
  pointers, with the memory's credits withheld and then given again. The
  bench now runs it as ``memory`` case 5.
* A reset of each clock domain in mid-traffic, with full queues, wrapped
  pointers and withheld credits, and an instruction at the first
  ``in_ready`` after it.
* A broadcast in the first cycle after reset. The bench now runs it as
  ``resets`` cases 10 to 13, and the four-state reset check checks the
  first two broadcasts at the partition pins.
* Four-state simulation from power-up through reset. No output and no reset
  register stays unknown, and after the reset no value differs.

It also noted three weaknesses that it could not show as faults:

* The new choice over the queue's entries reads entry 0 where the read
  pointer is unknown, so a later reset fault on that pointer would be hidden
  from RTL runs in four states. No assertion on the pointer was added.
* ``record_valid_q`` is one packed word a group, written bit by bit from 32
  processes a group. One reading of the language standard (processes of
  ``always_ff``) forbids that; ``record_seq_q`` has had the same form since
  release 1.0. The simulators and synthesis of this project take both.
* In the netlist lockstep, two reads of ``MEASURE`` in ``banks`` came back
  one count apart. The 1.0 netlist gives the same, and the difference goes
  with a 30 ps shift of ``reg_clk``, so it comes from the register port's
  clock crossing and not from the patch.

The review of the speed grade worked these cases with no other fault. Each
ran in the bench at 0.833 ns on the grade's RTL or on a scratch copy of it
carrying one fallback, with a log of every lane's starts, holds, instruction
buffer writes and uniform copy writes.

* A dependent instruction behind its producer with a seventh FMA stage. All
  twelve bench runs pass, the workload still gives 16.000, 1.000 and 0.938 in
  5,838 cycles, and no read meets a queued write of its word. The shortest gap
  from a result's push to the next read of its word falls from 19 to 18 cycles
  (``banks`` case 2) and the longest wait stays 15, so the bound of 17 cycles
  in the Speed grade section holds. Writes that wait at all rise from 2,190
  to 8,147 in ``banks`` case 1.
* A broadcast to ``u_pair3`` and ``u_pair7`` at the window's limit. Every
  lane, the far ones included, sees its hold 4 edges after its start (6
  behind a repeater), long before its next start 32 cycles later. The
  instruction buffer is written 3 edges after the broadcast register (4
  behind a repeater), and a lane latches a uniform value at least 4 edges
  after that write. The uniform copy is written 3 edges after the scalar
  result register (4 behind a repeater, the specification's limit), so the
  ordering rule keeps its margin.
* Loads with the request credits at zero, as ``memory`` case 5 withholds
  them, on the grade's RTL and behind a repeater. Both pass. The return
  credits count a return at the port register, so the repeater does not
  lengthen their loop and eight still suffice.
* A reset of each clock domain in mid-traffic (``resets``, 13 cases) on the
  grade's RTL and on the repeater copy, whose flops with a valid bit take the
  centre's reset.
* The budgets of the Speed grade section. The figures of 808, 737 and 723 ps,
  443 and 353 ps inside the intake and memory port, 408 ps for a partition's
  part of a hop and 232 ps for 290 um at 0.8 ps/um all follow. The
  partition's worst path (+36.5 ps, 700 ps clock to D, 36 ps setup, 35 ps
  skew) matches sign-off's setup report, and the top's +9.0 ps and +5.2 ps
  match the flow's last timing report. The cell counts, SLVT shares (14.2%
  and 22.0% of the routed cells), hold buffers (4,410 against 2,611), clock
  figures, power, energy and drop match their reports.

We also noted weaknesses that we could not show as faults:

* The top's class figures come from a timing run whose report is not among
  the reports named. The flow's report differs by up to 1.8 ps
  (``mem_rsp_valid`` +11.8 ps against +13.6 ps) and puts the worst return bus
  hop at ``u_pair7`` (+12.6 ps), where the table names ``u_pair3``.
* Figures below the worst path of each level are not in the named reports,
  which list the five or twenty worst paths. Among them are the partition's
  bank arbiter (+62.2 ps), SRAM read (+405.4 ps) and second FMA paths, and
  the top's tracker, ``in_valid``, ``rst_n`` and output figures. We did not
  check them.
* The lane and the scalar path use one FMA module, so the lane's seventh
  stage also delays a dependent uniform instruction by a cycle unless the
  stage is made a parameter. The lane's row does not say so, and we did not
  measure it.
* The repeater flop must take the core reset on its valid bits. A repeater
  without one would carry a request or a start across the shortest core
  reset. The plan does not say so, and we did not simulate that form.
