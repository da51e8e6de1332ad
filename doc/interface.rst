Interface
=========

Atacamite-TIU takes decoded instructions for two resident warp groups, runs
vector instructions on sixteen lanes (one 32-thread warp a lane, one thread a
cycle) and uniform instructions on a scalar path, and reaches memory through
one credited request and return port. A slow register port on its own clock
sets the window, the lane-to-group map and the measurement counters.

This note states what is seen at the ports and registers, fully enough to
verify from. Internal rules appear only where two requests meet on one
resource, and then as the outcome that the ports show. Sizes follow the
package parameter ``LANES_PER_PAIR`` (planned 2). With 2, lanes 0 to 15 exist.
With 1, only the even lanes exist.

Clocks and resets
-----------------

========= ============ ================================================
Clock     Period       Domain
========= ============ ================================================
clk       0.909 ns     everything except the register-port interface
reg_clk   5.0 ns       register-port interface (``reg_*``)
========= ============ ================================================

``clk`` runs at 0.909 ns in releases 1.0 to 1.2 and at 0.833 ns in the speed
grade, releases 2.0 and 2.1. ``reg_clk`` is 5.0 ns in every release, so a
register access takes more core cycles at 0.833 ns (the workload run takes
5,812 cycles at 0.909 ns and 5,838 at 0.833 ns).

The clocks are asynchronous. In scan shift both run at 10 ns and
``scan_en`` is 1.

In functional use, with the 5 ns ``reg_clk``, the register port needs a
``clk`` period of at most 1.06 ns. This holds for the layouts of releases 1.2
and 2.1 at any phase of the two clocks.

The limit comes from a register-side reset that abandons an access just after
the register side has raised its request to the core. The next access can
then complete on the abandoned access's acknowledge. The register side reads
that acknowledge through two synchronizer flops, so the new access completes
at the earliest one ``reg_clk`` period after its request rises. The core
performs an access and captures its read data at the fourth ``clk`` edge after
the request reaches it (two synchronizer flops, the serve flop and the access
flop). The new access has therefore taken effect when the register side
completes it if four ``clk`` periods and the round trip between the clocks fit
in one ``reg_clk`` period::

    4 x (clk period) + (round trip) <= (reg_clk period)

The round trip is the delay of the request into the core plus that of the
acknowledge or the read data back, each with its capturing flop's setup time,
plus the spread of clock arrival inside each domain and the setup uncertainty
that the constraints give each clock for jitter. At SS, the slowest corner:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Part of the round trip
     - Release 1.2
     - Release 2.1
     - Source
   * - Longest crossing path in either direction, setup included, counted
       for both directions
     - 2 x 239.3 ps
     - 2 x 251.5 ps
     - sign-off timing, group ``path delay`` (r94; r89)
   * - ``clk`` spread over the top's registers
     - 48.4 ps
     - 41.8 ps
     - the register-port ECO's clock reports (r92)
   * - ``reg_clk`` spread over the top's registers
     - 1.2 ps
     - 2.0 ps
     - the register-port ECO's clock reports (r92)
   * - Setup uncertainty of ``reg_clk`` (100 ps) and ``clk`` (25 ps)
     - 125 ps
     - 125 ps
     - constraints
   * - Round trip
     - 653.2 ps
     - 671.8 ps
     -
   * - Largest ``clk`` period, (5 ns - round trip) / 4
     - 1,086.7 ps
     - 1,082.0 ps
     -

The figures are those of the layouts at commit 6071fd3. Release 1.2's
crossing paths are the same with either partition revision (r94), and its
clock spreads are those of the base revision's top. Both lie above the stated
limit of 1.06 ns, which was worked out on the earlier layouts of both
releases (1,066.7 ps for release 2.1) and is kept. With a longer ``clk`` period the new access
can complete before it takes effect, depending on the ratio and phase of the
two clocks, and a read can then return the abandoned access's data.

Both resets are active low and synchronous to their own clock.

* ``rst_n`` is sampled at every rising edge of ``clk``. The core enters reset
  at the fourth rising edge after the edge that samples ``rst_n`` low, and
  leaves it at the fourth rising edge after the edge that samples it high.
  The whole ``clk`` domain, partitions included, enters and leaves reset at
  the same edge. One sampled low level is the shortest reset.
* ``reg_rst_n`` is sampled at every rising edge of ``reg_clk``. The register
  side enters reset at the second ``reg_clk`` edge after the edge that
  samples it low, and leaves it likewise.

What each reset does on its own:

=================== ==========================================================
Reset               Effect seen at the ports
=================== ==========================================================
``rst_n`` alone     ``in_ready``, ``mem_req_valid`` and ``mem_rsp_credit`` are
                    low while the core is in reset. Instructions accepted
                    before the core entered reset, loads and stores not yet
                    sent, request credits held and return credits granted are
                    all dropped. Uniform tags are cleared, predicates are 0,
                    registers hold undefined values, the window and the map
                    return to their reset values and every counter is 0.
                    ``mem_rsp_valid`` and ``mem_req_credit`` are ignored while
                    the core is in reset. The memory side must be reset with
                    ``rst_n`` (see the integration notes). A register access
                    is handled as the register-port section states.
``reg_rst_n`` alone ``reg_ack`` is low while the register side is in reset,
                    and the core sees no request. An access in progress is
                    abandoned. The core's registers keep their values.
=================== ==========================================================

No port accepts a transfer while the logic behind it is in reset.

After power-up or scan shift both resets are needed, in either order, each as
short as one sampled low level. Once both have ended, every register reads its
reset value and the core performs only the accesses that the host makes after
the register side's reset.
``in_ready`` first rises one cycle after the core leaves reset, so the
earliest instruction is taken at the fifth edge after ``rst_n`` is sampled
high. The first return credit is sent in the cycle after the core leaves
reset. A request credit on ``mem_req_credit`` is counted from the edge at
which the core leaves reset.

Top ports
---------

Budgets are the specification's, counted from the mean clock arrival at the
port registers, in the functional mode.

============== ===== ====== ========= ======== ==============================
Port           Dir   Width  Clock     Budget   Use
============== ===== ====== ========= ======== ==============================
clk            in    1                         core clock
rst_n          in    1      clk                core reset, active low
in_valid       in    1      clk       365 ps   instruction offered
in_ready       out   1      clk       365 ps   instruction taken when both high
in_instr       in    64     clk       365 ps   decoded instruction
in_group       in    1      clk       365 ps   warp group of the instruction
mem_req_valid  out   1      clk       455 ps   one request this cycle
mem_req_data   out   128    clk       455 ps   request word
mem_req_credit in    1      clk       455 ps   one request credit a cycle
mem_rsp_valid  in    1      clk       455 ps   one return this cycle
mem_rsp_data   in    128    clk       455 ps   returned block
mem_rsp_tag    in    16     clk       455 ps   tag of the load
mem_rsp_credit out   1      clk       455 ps   one return credit a cycle
reg_clk        in    1                         register-port clock
reg_rst_n      in    1      reg_clk            register-side reset
reg_req        in    1      reg_clk   2.25 ns  access request
reg_write      in    1      reg_clk   2.25 ns  1 write, 0 read
reg_addr       in    8      reg_clk   2.25 ns  register address
reg_wdata      in    32     reg_clk   2.25 ns  write data
reg_ack        out   1      reg_clk   2.25 ns  access done
reg_rdata      out   32     reg_clk   2.25 ns  read data
scan_en        in    1                         scan shift enable
scan_in        in    73                        scan chain inputs
scan_out       out   73                        scan chain outputs
============== ===== ====== ========= ======== ==============================

Scan bits ``8p+7`` to ``8p`` are the chains of partition ``u_pair<p>``, bits
64 to 71 are the top's own ``clk`` chains and bit 72 is its ``reg_clk`` chain.
The chains invert (the kit's scan flop has only an inverted output).

Instruction intake
------------------

An instruction is taken at a rising edge where ``in_valid`` and ``in_ready``
are both high. Until then the source may withdraw or change its offer.
``in_ready`` comes from a flop. Instructions of both groups share the port
and may be interleaved in any way. Within a group, program order is the order
of intake. Nothing is reported back for an instruction:
its effects are seen through memory and the counters.

Instruction word
----------------

======= ====== =============================================================
Bits    Field  Meaning
======= ====== =============================================================
63:58   op     operation (table below)
57:53   rd     destination register
52:48   ra     source a
47:43   rb     source b
42:38   rc     source c (three-source operations)
37      pe     1: the instruction is predicated
36      pn     1: the predicate is inverted
35:34   ps     predicate register that masks the threads
33:32   pd     predicate register written by a compare
31      ua     filled by the front end: a is read from the uniform copy
30      ub     filled by the front end: b is read from the uniform copy
29      uc     filled by the front end: c is read from the uniform copy
28      ud     filled by the front end: rd is tagged uniform
27      bi     1: operand b is the immediate, not register rb
26:16          must be 0
15:0    imm    immediate
======= ====== =============================================================

Bits 31 to 28 are ignored at intake. When ``bi`` is 1, operand b is the
immediate zero-extended for ``AND``, ``OR``, ``XOR``, ``SHL``, ``SHR`` and
``SRA``, and sign-extended for every other operation. ``LD`` and ``ST`` use
the immediate as a sign-extended byte offset and take ``bi`` as 0.

Operations
----------

Each thread has 32 registers of 32 bits (``r0`` to ``r31``) and each lane has
four predicate registers of 32 bits, one bit a thread (``p0`` to ``p3``).
Class L operations run only on the lanes. Class A operations go to the scalar
path when the steering rule below allows it, else to the lanes.

===== ========= ===== ======= ================================================
Code  Name      Class Reads   Result
===== ========= ===== ======= ================================================
0x00  NOP       none          dropped at intake
0x01  BLOCK     none          block start for the group of ``in_group``
0x02  IADD      A     a b     rd = a + b
0x03  ISUB      A     a b     rd = a - b
0x04  IMUL      A     a b     rd = low 32 bits of a * b
0x05  IMAD      A     a b c   rd = low 32 bits of a * b + c
0x06  AND       A     a b     rd = a & b
0x07  OR        A     a b     rd = a | b
0x08  XOR       A     a b     rd = a ^ b
0x09  SHL       A     a b     rd = a << b[4:0]
0x0A  SHR       A     a b     rd = a >> b[4:0], logical
0x0B  SRA       A     a b     rd = a >> b[4:0], arithmetic
0x0C  IMIN      A     a b     signed minimum
0x0D  IMAX      A     a b     signed maximum
0x0E  MOV       A     b       rd = b
0x0F  LUI       A             rd = imm << 16
0x10  FADD      A     a b     rd = a + b, FP32
0x11  FMUL      A     a b     rd = a * b, FP32
0x12  FFMA      A     a b c   rd = a * b + c, FP32, one rounding
0x13  FMIN      A     a b     FP32 minimum
0x14  FMAX      A     a b     FP32 maximum
0x15  I2F       A     a       rd = a as a signed integer, converted to FP32
0x16  F2I       A     a       rd = a converted to a signed integer
0x18  ISETLT    L     a b     p[pd] bit = a < b, signed
0x19  ISETEQ    L     a b     p[pd] bit = a == b
0x1A  ISETLE    L     a b     p[pd] bit = a <= b, signed
0x1B  FSETLT    L     a b     p[pd] bit = a < b, FP32
0x1C  FSETEQ    L     a b     p[pd] bit = a == b, FP32
0x1D  FSETLE    L     a b     p[pd] bit = a <= b, FP32
0x20  TID       L             rd = 32 * lane + thread
0x21  LD        L     a       rd = memory word at a + imm
0x22  ST        L     a b     memory word at a + imm = b (bi is 0)
===== ========= ===== ======= ================================================

Any other code is taken as ``NOP``. ``NOP``, ``BLOCK`` and the undefined
codes ignore every field but ``op``, ``pe`` included. The sources that an
operation does not read are ignored, and operand b is not read from rb when
``bi`` is 1.

FP32 arithmetic follows IEEE 754 binary32 with these rules:

* Subnormal inputs are taken as zero of the same sign.
* The exact result is rounded to nearest, ties to even, with an unbounded
  exponent. A rounded magnitude below 2^-126 gives zero with the sign of the
  exact result, and one of 2^128 or more gives infinity.
* An exact zero sum is +0, except that two zeros of sign minus give -0.
  A zero product has the sign of a XOR b and is added to c by that rule.
* Every NaN result is 0x7FC00000. Invalid operations (inf - inf, 0 * inf)
  give it.
* ``FMIN`` and ``FMAX`` return the other operand when one is NaN, 0x7FC00000
  when both are, and order -0 below +0. They work on the flushed operands, so
  a subnormal comes back as a zero of its sign.
* Compares also take subnormal operands as zeros. They are false when either
  operand is NaN, and -0 equals +0.
* ``I2F`` rounds to nearest even. ``F2I`` rounds toward zero, saturates to
  -2^31 and 2^31 - 1, and gives 0 for NaN.

Predicates
----------

When ``pe`` is 1, thread t of a lane executes only if bit t of ``p[ps]``,
inverted when ``pn`` is 1, is 1. A masked thread keeps its destination
register or predicate bit and sends no memory request. When ``pe`` is 0, all
32 threads execute. Predicates are 0 after reset. Divergence reaches the
block only as predicated instructions: there is no other active mask.

Uniform steering
----------------

The front end keeps a uniform tag for every register of each group, all
clear after reset. In intake order, for each instruction of group g:

1. ``BLOCK`` clears every tag of group g and nothing else.
2. A class A instruction with ``pe`` = 0 whose read registers (a, b unless
   ``bi``, c for three sources) are all tagged uniform in g goes to the
   scalar path. It computes its result once and sets the tag of rd. ``MOV``
   with ``bi``, and ``LUI``, read no register and so go there whenever
   ``pe`` is 0.
3. Every other instruction is a lane instruction. It is sent to every lane
   of group g. When the map gives group g no lane, it is taken and has no
   effect. The front end sets ``ua``, ``ub``, ``uc`` for each source that
   is tagged uniform and ``ud`` when rd is tagged uniform, then clears the
   tag of rd if the instruction writes a register.

A register tagged uniform holds one value for every thread of every lane in
its group. A lane instruction with ``ud`` = 1 writes that uniform value to
its masked threads, so that every thread of rd holds a defined value after
the instruction. This includes ``LD``: masked threads of a predicated load to
a uniform register get the uniform value, and active threads get the loaded
word.

Every instruction of a group observes the values that program order gives.
In particular, a lane instruction reads the uniform value written by the
last earlier uniform instruction to that register, never a later one.

After a ``BLOCK``, the registers of that group hold undefined values until
written. After a write to the lane map, the registers of both groups hold
undefined values until written, and every tag is clear. Predicates keep their
values across both.

Skew window
-----------

Every lane counts the instructions that it has started. For any two lanes of
one group, the counts differ by at most the window ``W`` (register
``WINDOW``), except after a write that narrows ``WINDOW`` under traffic. A
count cannot go back, so such a write can leave a lane more than the new
``W`` ahead. That lane starts nothing until it is within ``W`` of the slowest
lane of its group. A lane starts an instruction once it is in its buffer, the
lane has stepped every thread of its previous instruction, no register that
it reads or writes waits on a load, and the window allows it. A lane ahead by
``W`` then waits until the slowest lane of its group starts its next
instruction. How soon the lanes reach the window depends on memory traffic,
since the port takes one request a cycle for all lanes, so a test reads their
counts only once none of them can start. Each lane has a
128-entry instruction buffer; the front end sends a group a lane instruction
only when every lane of the group has a free entry, and never in two cycles
running.

Throughput
----------

Each lane completes one two-source thread-operation a cycle when fed
back-to-back independent two-source ALU or FP instructions without loads:
every such instruction starts exactly 32 cycles after the previous one on
that lane. Sixteen lanes give 16 thread-operations a cycle. The scalar path
completes one independent two-source uniform instruction a cycle. A
three-source uniform instruction takes two cycles, and a uniform instruction
that depends on the one before it waits for its result. Sixteen busy lanes
need one lane instruction every 16 cycles, so at full lane rate the intake
has 15 of every 16 slots for uniform instructions.

Memory port
-----------

A lane sends one request for each active thread of a ``LD`` or ``ST``, in
ascending thread order. Each lane's requests leave the port in program order.
The memory must perform requests to one address in port order, so a load
after a store to the same address returns the stored word. Returns may come
in any order.

Request word, ``mem_req_data``:

======= ==========================================================
Bits    Field
======= ==========================================================
31:0    byte address (bits 1:0 are 0 for an aligned word)
63:32   store data; 0 for a load
64      1 store, 0 load
80:65   tag: lane [80:77], thread [76:72], rd [71:67], address bits 3:2 [66:65]
127:81  0
======= ==========================================================

The tag's rd field carries the instruction's rd field, for a store too.

A return carries the request's tag on ``mem_rsp_tag`` and, on
``mem_rsp_data``, the aligned 16-byte block that holds the address. Word w of
the block (bits ``32w+31`` to ``32w``) is the word at block address plus
``4w``. The block takes the word that the tag's address bits name. Stores
have no return.

Credits run both ways and are counted from the core leaving reset:

* The memory grants one request credit for each cycle that
  ``mem_req_credit`` is high. The block sends a request only with a credit in
  hand and holds at most 255. The memory must not grant more.
* The block grants one return credit for each cycle that ``mem_rsp_credit``
  is high: eight just after reset, one a cycle, then one for each return
  that it takes, passed on or dropped. The memory sends a return only with a
  credit.

The top keeps a count of loads in flight for each lane. A return whose lane
has none in flight is dropped and sets ``STATUS.return_error``.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable while ``reg_req`` is high.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid from that edge until the next access's ``reg_ack``.
3. The host drops ``reg_req`` after it sees ``reg_ack``.
4. The block drops ``reg_ack`` after it sees ``reg_req`` low. The host may
   start the next access when ``reg_ack`` is low, except around a
   register-side reset (see below).

The registers are in the core, so an access crosses to ``clk`` and back. The
core performs an access only after it has seen ``reg_req`` low since the last
one, and only while it is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Core in reset at the request
     - The access waits, and is performed after the core leaves reset.
   * - Core reset during an access
     - The access is performed again after the core leaves reset. A write is
       in effect when ``reg_ack`` rises, and a read returns the value at that
       time.
   * - Core reset after the access took effect, before ``reg_ack`` rises
     - ``reg_ack`` still rises, but the reset has returned a written register
       to its reset value. The window is the acknowledge's crossing, at most
       15 ns.
   * - Register-side reset during an access
     - The access is abandoned. A write may or may not have taken effect. The
       host must repeat it. From the edge that samples ``reg_rst_n`` low, the
       host must not raise a request that the register side samples before the
       edge at which it leaves reset. Until it enters reset the register side
       can still raise ``reg_ack`` for the old access, which a new request
       would take as its own.
   * - Access in the first cycle after either reset ends
     - Performed normally.

Registers
---------

Addresses are word addresses on ``reg_addr``. An address not listed is
acknowledged, reads 0 and ignores writes. Fields not listed read 0.

======= ============ ==== ============ =======================================
Address Name         Type Reset        Meaning
======= ============ ==== ============ =======================================
0x00    ID           RO   0x54490001   block identity
0x01    CONFIG       RO   lanes built  [7:0] number of lanes built (16 or 8)
0x02    WINDOW       RW   16           [6:0] skew window; a write of 0 stores 1
0x03    GROUP_MAP    RW   0xFF00       [15:0] bit l is the group of lane l
0x04    STATUS       RO   0x3          [0] group 0 idle, [1] group 1 idle
                     W1C  0            [8] return_error, [9] map_refused
0x08    MEASURE      RW   0            [31:0] writing n starts a window of n
                                       cycles
0x09    CNT_INTAKE   RO   0            [31:0] instructions taken at the
                                       intake, ``NOP`` and undefined codes
                                       included
0x0A    CNT_BCAST    RO   0            [31:0] lane instructions sent to the
                                       lanes, those of a group with no lane
                                       included
0x0B    CNT_UNIFORM  RO   0            [31:0] uniform instructions completed
0x0C    CNT_START    RO   0            [31:0] instructions started, all lanes
======= ============ ==== ============ =======================================

``GROUP_MAP`` bits of lanes that are not built read 0. A map write is taken
only while both groups are idle; otherwise it is ignored and sets
``map_refused``. A group is idle when no instruction of it waits in the
front end or the scalar path and every lane of it has started every
instruction sent to it. A taken map write restarts the skew window of both
groups: every lane's count is taken as equal to every other's.

A write to ``MEASURE`` clears the four counters and opens a window of exactly
n cycles, counted from the cycle after the write takes effect in the core.
The counters count only while the window is open. A read of ``MEASURE``
returns the cycles left. The throughput in a window is
``32 * CNT_START / n`` thread-operations a cycle and ``CNT_UNIFORM / n``
uniform instructions a cycle.

Partition ports
---------------

Every partition input and output is registered next to its pin, except
``clk``, ``scan_en``, ``scan_in`` and ``scan_out``. ``M`` is
``LANES_PER_PAIR``, and local lane k of ``u_pair<p>`` is lane ``2p + k``.

=========== ===== ====== =====================================================
Port        Dir   Width  Use
=========== ===== ====== =====================================================
clk         in    1      core clock
rst_n       in    1      core reset from the top's reset tree
scan_en     in    1      scan shift enable
scan_in     in    8      scan chain inputs
scan_out    out   8      scan chain outputs
cfg_pair    in    3      partition number p, tied at the top
cfg_group   in    M      group of each lane
bc_valid    in    1      lane instruction broadcast
bc_lane_en  in    M      lanes that take it
bc_instr    in    64     instruction with ua, ub, uc, ud filled
trk_start   out   M      one-cycle pulse when a lane starts an instruction
trk_hold    in    M      lane may not start another instruction
ur_valid    in    1      uniform result
ur_group    in    1      its group
ur_reg      in    5      its register
ur_data     in    32     its value
mq_valid    out   1      memory request
mq_data     out   128    request word (tag with the full lane number)
mq_credit   in    1      one request credit a cycle from the top
mr_valid    in    1      a return for this partition
mr_data     in    128    returned block (shared bus)
mr_tag      in    16     its tag (shared bus)
=========== ===== ====== =====================================================

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource and requests
     - Outcome
   * - Instruction buffer: broadcast write against read-ahead
     - The write takes the SRAM port in its cycle and the read takes the next
       free cycle. One group gets a broadcast at most every other cycle, so a
       read waits at most one cycle and nothing is lost.
   * - Register bank: write-back against collector reads
     - Base revision: a queued write-back always wins the bank. Changed
       revision: a write-back wins when two or more wait, or when no read of
       the bank waits, and otherwise the oldest read wins. In both, a read
       never needs a queued write, so the values seen are the same and only
       timing differs (see Write-back wait).
   * - Uniform write against lane reads of the same register
     - Program order holds (see Uniform steering). The write waits until every
       lane of the group has started the last earlier lane instruction that
       read the register or wrote it while tagged uniform.
   * - Load return against results
     - A lane instruction that writes a register with a load in flight waits
       for the load, so the later instruction's value stays. Returns to one
       thread pair are merged and the pair is written once.
   * - Store and load to one address
     - Port order, which is each lane's program order; the memory keeps it (see
       Memory port).
   * - Register access against either reset
     - See Register port.
   * - Map write against traffic
     - Taken only while both groups are idle; else refused and reported.

Write-back wait
---------------

Each lane has two register banks with one port each. A bank's arbiter takes
one access a cycle, either the head of its four-entry write-back queue (results
and merged load returns) or the oldest waiting read of the operand collector.
The collector holds at most four thread pairs, asks for at most four words of
a pair (a, b, c and, for a pair with one masked thread, the old destination
word) and takes a new pair at most every second cycle. A write's wait is the
number of cycles in which it sits in the queue without taking the bank.

In the base revision a write never waits. Every queued write wins the bank in
the next cycle, and at most one write enters a queue in a cycle, so the queue
holds at most one entry.

Under the change a write alone in its queue waits while a read of its bank
waits. The wait ends in the first cycle with no read of that bank waiting, or
when a second write joins the queue, because two queued writes win. It cannot
last, for these reasons:

* Two consecutive pairs place each register in opposite banks, so over the
  four cycles of two pairs the a, b and c operands bring at most three reads
  to one bank.
* The old destination word of a pair lies in the bank of that pair's own
  write, so a read of it is followed by a second write into the bank.
* Without a write into a bank, a lane therefore brings that bank at most 3
  reads in 4 cycles while the bank serves one a cycle. The reads that wait
  fall by at least one in every four cycles, and the lone write is written
  when they are gone.

A write must reach the bank before the next read of its word, or that read
gets the old value. A load needs no margin, because the load's pending bit
holds every reader until its last word is written. For a result the margin is
the gap from its push to the next read of the same word. The argument above
shows that the wait ends but gives no figure below that gap, so the limit is
set from the measured gap and checked in simulation:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Figure (cycles)
     - Base
     - Change
     - Measured by
   * - Shortest gap from a result's push to the next read of its word
     - 20
     - 19
     - ``banks`` case 2
   * - Longest wait of a queued write
     - 0
     - 15
     - ``banks`` case 1, lane 0 at memory latency 20
   * - Limit on the wait of a queued write
     - 18
     - 18
     - the wait probe's assertion, in every run

A queued write may wait at most 18 cycles, one less than the shortest gap. The
longest wait is a measurement over the bench's programs and not a proof for
every program.

Release 1.1
-----------

Release 1.1 changes nothing that is seen at the top's ports, at the
partitions' ports or in the registers listed above, from reset on. Two
internal values that were undefined are now defined:

* The broadcast's group register is 0 from reset until the first broadcast.
  In release 1.0 it was undefined until then. It is read only together with
  the broadcast's valid bit, which is 0 from reset.
* A request queue's read pointer counts 0 to 5 and wraps, so it never holds 6
  or 7. Should it do so, the queue head is entry 2 or 3. In release 1.0 the
  RTL left that head undefined.
