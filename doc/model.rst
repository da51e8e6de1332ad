Protocol models
===============

The lockstep protocol ties the front end to every lane. The skew tracker
grants broadcasts against the lanes' free instruction-buffer entries and
holds lanes that run ahead of their group, uniform results reach the lanes'
copies on the ``ur_`` bus while lane instructions that read them travel the
broadcast path, uniform writes wait on the lanes through the hazard records,
and loads hold lanes until the memory returns them. We check this protocol in
two Murphi models, run with rumur:

* ``lockstep_messages.m``, a model of the messages. The front end, the
  tracker, each lane and the memory are separate processes, and the order in
  which they act is free.
* ``tracker_pipeline.m``, a cycle-by-cycle model of the skew tracker and the
  paths around it, with the registers and cycle counts of the plan (Paths
  and cycle counts, Front end, Ordering around uniform values).

``make model`` builds and runs both outside CI, on two threads, in about five
minutes. It needs the Debian package ``rumur`` and stops with a message when
it is missing. Each run passes only when the verifier ends with no failed
invariant or assertion, no deadlock, no failed liveness property and every
cover reached. ``make model-mutants`` runs the models again with one rule
broken at a time (see Counterexamples), on one thread so that every run stops
at the same first error, and fails unless every mutant is caught with its
expected message. It takes about eight minutes.

Message model
-------------

Each step of the model is one message or one decision:

* The intake offers a lane read of x, a lane write of x, a load, a uniform
  write of x or a block start, for either group, in stream order.
* The front end issues the instruction at the head. A block start clears its
  group's tags, a uniform write goes to the scalar path, and a lane
  instruction is broadcast with its uniform bits filled.
* The scalar result register sends the result on ``ur_``.
* A lane takes a ``ur_`` result into its copy, or starts its next
  instruction, latching the uniform value that it reads and pulsing
  ``trk_start``.
* The tracker takes a ``trk_start`` and updates its counts, the holds and
  the hazard records.
* The memory serves a request and returns it.

A lane instruction that uses the copy of x (``ua`` or ``ud`` set) carries
the program-order value of x with it, and the lane asserts at the start that
its copy holds that value. Values are kept as their distance from the
program-order value of their register, so renamed values do not count as new
states. A message that the receiving state does not expect stops the run: a
broadcast into a full buffer, a ``trk_start`` with nothing outstanding, a
request without a credit and a return with no load waiting.

The model has two lanes and two groups. One lane per group is the smallest
size at which requests of the two groups meet: at the intake, at the scalar
path and at the memory port. Two lanes in one group are the smallest size at
which the window and the hazard records wait on more than one lane. We first
built three lanes (two in group 0, one in group 1), which had not finished
after ten minutes and 41 million states, so the lane map is a constant and
the model runs in three configurations:

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 26 18

   * - Run
     - Lanes
     - Window
     - Buffer
     - Intake
     - States, time
   * - ``group_w1``
     - both in group 0
     - 1
     - 2
     - both groups
     - 1,585,872, 46 s
   * - ``group_w2``
     - both in group 0
     - 2
     - 3
     - group 0 only
     - 1,221,276, 31 s
   * - ``split``
     - one in each group
     - 1
     - 1
     - both groups
     - 1,324,800, 30 s

In ``group_w1`` the instructions for group 1 go to a group with no lanes.
The buffer is one entry deeper than the window, the smallest depth at which
the window binds before the buffer does.

Pipeline model
--------------

One rule of the model is one clock cycle. The intake may offer an
instruction, each lane that is able to start may start or stall, and a map
write may be taken while both groups are idle. The registers are those of
the plan, counted from a lane's start, from the broadcast register (b) or
from the scalar result register (s):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Cycle at which the event is seen
   * - Lane start to tracker
     - ``trk_start`` pin register at 1, tracker input register at 2,
       position at 3
   * - Hold set
     - hold register at 3, partition ``trk_hold`` register at 4
   * - Hold release
     - slowest-position register at 4, hold register at 5, partition
       register at 6
   * - Broadcast
     - broadcast register at b, spine at b + 1, partition ``bc_`` at b + 2,
       buffer write at b + 3, buffer read at b + 4, start from b + 5
   * - Uniform result
     - scalar result register at s, spine at s + 1, partition ``ur_`` at
       s + 2, copy holds the value from s + 3

The tracker holds a lane when its position, updated in the same cycle, is at
least the window ahead of its group's registered slowest position. The
slowest position steps by one when no lane of the group sits on it and it is
behind the sent count (see G2). The
grant is registered for each group: it is set when the group's sent count,
with the broadcast leaving in the current cycle, is less than the buffer
depth ahead of the slowest position, and it is never set in the cycle after
a broadcast to that group. The hazard record of x takes the sent count before
a lane instruction that uses the copy of x, a uniform write to x waits while
the record is valid and the slowest position has not passed it, and the
sweep clears a record that has been passed.

Sizes: two lanes, two groups, one uniform register, buffer depth 2, window
register written with 0, 4-bit positions and K = 5. The lanes start an
instruction at most once in K cycles, standing for the 32 of the design. K
must be at least the four cycles of the hold set path, because a lane must
see the hold that answers its own start before it can start again. The
release path is longer (six cycles) but only delays a lane. The scalar path
has one stage before the result register instead of seven, since the
scoreboard makes its length irrelevant. The sweep visits the one record of a
group every other cycle. One run takes 1,334,588 states and 178 s.

Positions, slowest positions, sent counts and records are compared only by
modular difference within a group, so the model stores them less the group's
sent count, which drops the rotation and nothing else. The checks bound the
distances that the compares must resolve: the sent count, and so every
position, is at most the buffer depth ahead of the slowest position, and a
valid record is at most the buffer depth behind the sent count. With 4 bits
the model has 8 of room against 2. With 9 bits the design has 256 against
128, and the plan's sweep, which visits each of 32 records once in 32
cycles, can leave a passed record for one or two more instructions. The
small width leaves out no compare, but it cannot show the 9-bit arithmetic
itself, which is left to the RTL testbench.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Property
     - Message model
     - Pipeline model
   * - Uniform value read equals the program-order value
     - assertion at start
     - assertion at start
   * - Lanes of a group differ by at most the window
     - invariant
     - invariant, on counts that include starts still in flight
   * - Instruction-buffer credits never negative or lost
     - invariant: tracker count equals buffered plus in flight
     - error on a broadcast into a full buffer, invariant: the sent count is
       at most the buffer depth ahead of the slowest position, and a lane
       holds only broadcasts of its group
   * - No buffer write in two cycles running
     -
     - invariant
   * - Memory request and return credits conserved
     - invariants, and errors on a request without credit or a stray return
     -
   * - Hazard records clear, and never wrap
     - invariant: no valid record has been passed by every lane
     - invariant: a valid record is within the buffer depth of the sent count
   * - No deadlock
     - rumur's deadlock check (no rule enabled), liveness "head instruction
       leaves", liveness "loads return"
     - liveness "head instruction leaves"

Every interesting wait is a cover that must be reached: lanes a window apart,
a lane held, a uniform write waiting for a lane, a load delaying a uniform
write, a lane instruction waiting for the scalar result, a broadcast waiting
for a free entry, a result passing older broadcasts, a load waiting for a
credit, grants to both groups in consecutive cycles, a record at the end of
its range and a map write moving a lane.

Decisions
---------

The models take these rules as given:

* Positions count the instructions that each lane has started.
* The tracker holds lane l when ``pos[l] - min_g >= W`` by modular
  difference, where ``min_g`` is the registered slowest position of its
  group. A window write of 0 is taken as 1.
* A group's broadcast is granted only when every lane of the group has a free
  instruction-buffer entry.
* A uniform write to x waits until every lane of the group has started the
  last broadcast lane instruction that read x, or that wrote x while x was
  tagged uniform.
* A lane instruction that reads x, or whose destination x is tagged uniform,
  is not broadcast before the pending scalar result for x is in the scalar
  result register.
* The ``ur_`` path reaches the lanes' copies in 3 cycles and the broadcast
  path in at least 5.
* A block start clears its group's uniform tags in stream order and leaves
  the hazard records alone.

We had to decide the following.

* A group with no lanes takes its lane instructions and drops them, as the
  Interface states (Uniform steering). Its slowest position stays at its sent
  count (see G2 below).
* A map write also clears the uniform tags of both groups, as the Interface
  states (Uniform steering). Idle means no instruction of the group at the
  head or in the scalar path and every lane started everything sent to it
  (Interface, Registers).
* A lane latches its uniform values when it starts, and ``trk_start`` pulses
  at the start.
* In the message model every lane instruction waits for the lane's last load,
  a load starts only with a request credit in hand, and a lane has one load
  in flight. The return credit is granted beside the request, because the
  lane reserved its return space before the request left.
* The window is a constant of a run. The Interface lets ``WINDOW`` be
  written at any time and states what a write that narrows it under traffic
  does (Skew window). The models do not cover that case.

What the models leave out
-------------------------

* Three lanes at once, for the reason above. The pipeline model has one
  uniform register (the message model has two), gives group 1 lane reads
  only, and moves lane 1 between the groups while lane 0 stays in group 0.
* The landing buffer and its credits, the two-entry issue queue (one head
  register stands for it), the seven-stage scalar path, and the scalar
  path's own read-after-write ordering.
* The ``ur_group`` filter at the lanes: a result goes only to the lanes of
  its group.
* Threads, predicates, banks and operand collection. A lane instruction is
  one step.
* The memory arbiter's round robin (any waiting lane may go next), the spine
  request channels and the return bus. The memory has one request slot.
* Resets and the register port, except the map write.

Counterexamples
---------------

Each counterexample is a line of ``tests/cases/murphi_counterexamples.txt``
with its intake steps, its timing and the outcome that the RTL must show,
for the testbench to replay. The replay format has no map write, window value
or lane stall, so those are written out in the timing field. The mutants
break one rule each, under the name that the line and ``models.py`` give
it, and the table gives the check that caught it. For each the fix is the
rule as the models hold it (see Decisions).

.. list-table::
   :header-rows: 1
   :widths: 8 30 38 24

   * - Id
     - Broken rule
     - Scenario found
     - Caught by
   * - M1
     - uniform write ignores the hazard record
     - write x, read x, write x: a lane starts the read after the second
       value reached its copy
     - value assertion
   * - M2
     - block start clears the records
     - write x, read x, block start, write x: a lane starts the read late
     - value assertion
   * - M3
     - read broadcast before the scalar result
     - write x, read x back to back
     - value assertion
   * - M4
     - a broadcast overtakes a ``ur_`` result
     - write x, read x: the lane starts the read before the result reaches
       its copy
     - value assertion
   * - M5
     - a lane write of a tagged register leaves no record
     - write x, lane write x, write x
     - value assertion
   * - M6
     - grant with one free entry too many
     - three reads while the lanes stall
     - full-buffer error
   * - M7
     - hold one instruction late (window 2)
     - three reads, one lane stalled
     - window invariant
   * - M8
     - ``trk_start`` does not update the holds
     - two reads, one lane stalled
     - window invariant
   * - M9
     - a load starts without a request credit
     - a load in each group
     - request error
   * - M10
     - sweep clears a record one instruction late
     - write x, read x
     - record invariant
   * - M11
     - the write waits for the instruction after the reader, as in the first
       plan (design review, row 1), with the record invariant moved to match
     - write x, read x, write x: the second write never issues
     - deadlock
   * - P1
     - map write keeps the uniform tags
     - write x, map write moving lane 1 into group 0, read x
     - value assertion (lane 1's copy holds a value of group 1)
   * - P2
     - map write taken while a group is busy
     - read, map writes five and six cycles later
     - invariant: a lane holds only broadcasts of its group
   * - P3
     - grant to one group in two cycles running
     - two reads back to back
     - buffer-port invariant
   * - P4
     - as P3, and the leaving broadcast not counted
     - three reads back to back
     - sent count too far ahead of the slowest position
   * - P5
     - K = 3, below the four-cycle hold set path
     - two reads, one lane stalled
     - window invariant
   * - P6
     - no sweep
     - a record left while the group runs on
     - record-range invariant
   * - P7
     - ``ur_`` path of seven cycles
     - write x, read x two cycles later
     - value assertion
   * - P8
     - window write of 0 kept as 0
     - every lane held for good
     - liveness "head instruction leaves"

Two counterexamples came from the models as first written, with no rule
broken on purpose:

* G1. With both lanes in group 0, the lane instructions for group 1 filled
  the model's buffer of a group that has no lanes. Fix: a group with no lanes
  takes and drops them, as the Interface states.
* G2. The plan's slowest position steps whenever no lane of the group sits on
  it. A group with no lanes has none, so its slowest position ran ahead of
  its sent count and the modular compares of the group's grant and records
  went wrong. With 9 bits they would be wrong for most of every 512 cycles,
  and a lane instruction for that group would hold the intake of both
  groups for hundreds of cycles. Fix: the slowest position stops at the sent
  count. This changes only groups with no lanes, and the plan (Front end,
  Skew tracker) should say so. The mutant ``slowest-runs-ahead`` puts the
  plan's rule back and is caught by the invariant that the slowest position
  stays behind the sent count.

Single runs outside ``make model`` measured the margins. With K = 4, equal
to the hold set path, the pipeline model passes in full (208 s). With a
``ur_`` path of six cycles it explored about 13.6 million states with no
failed check, and we stopped its liveness pass unfinished. K = 3 and a path
of seven cycles fail (P5 and P7). So an instruction of 32 cycles against a
hold set path of 4, and a ``ur_`` path of 3 against the specification's
limit of 4, both have room to spare.

Reference model
---------------

The testbench takes every expected value from ``model/tiu_model.py``, which
executes the Interface in program order, one instruction at a time: registers,
predicates, uniform tags and values, memory, the lane map and the registers
of the register port. It is untimed. It has no banks, write-back queues,
arbiters or latencies, so the order in which reads and writes meet a bank
does not enter it.

Both revisions of the bank priority therefore get the same expected values.
On each revision the model checks what the Interface promises for both: every
stored word, each lane's request stream (count and hash) and the counters,
in every case of every run. The revisions differ only in when a queued write
reaches its bank, which the model cannot see. Simulation checks that instead:

* the arbiter asserts that no read is granted for a word with a queued write;
* the testbench's wait probe, in local builds, asserts that no queued write
  waits more than the 18 cycles of the Interface (Write-back wait).
