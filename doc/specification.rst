.. ---------------------------------------------------------------------------
.. specification.rst
.. Baalbek-WME waveform math engine specification
.. ---------------------------------------------------------------------------

==========================================
Baalbek-WME Waveform Math Engine
==========================================

1 Design
========

Baalbek-WME computes math waveforms from two interleaved 16-bit channel
records: sums, differences, products, quotients, integrals and derivatives.
Records arrive as 128-bit beats on a valid/ready interface at the west edge,
and results leave as 128-bit beats of four FP32 samples at the east edge. The
core clock is 937.5 MHz from an integrated PLL, and the control interface is
AXI4-Lite at half the core clock.

The engine is one top level, ``wme_top``, with four instances of the hardened
lane partition ``wme_lane``. The top holds the ingress registers, the aligner,
the sequencer, the carry network, the egress buffer, the AXI4-Lite register
map, the clock and reset logic and the PLL (``wme_pll``, a hard macro). Each
lane converts its samples to FP32 and holds a register file, an operand
crossbar, an FP32 adder, a multiplier with a reciprocal seed table, an
accumulator converter and four SRAM banks.

The design contains 19 SRAMs. Every SRAM is used through a wrapper module, as
listed in the following table.

=================================  ==================  ===========  =====  =====
Use                                Macro               Size (um)    Level  Count
=================================  ==================  ===========  =====  =====
Aligner delay line                 fakeram_256x128     16.72 x 84   top    2
Operation list                     fakeram_256x64      16.72 x 42   top    1
Lane segment banks                 fakeram_256x64      16.72 x 42   lane   16
=================================  ==================  ===========  =====  =====

The wrappers are ``wme_sram_256x64`` and ``wme_sram_256x128``. Clock gates,
clock multiplexers and synchronizers also sit behind wrappers
(``wme_clock_gate``, ``wme_clock_mux``, ``wme_sync``, ``wme_reset_sync``).

2 Data format and blocks
========================

An ingress beat holds four sample pairs. Pair i occupies bits
``32*i+31 : 32*i``, with channel A in the low half and channel B in the high
half. Samples are signed 16-bit integers.

A block is the four sample pairs of one beat after deskew. The aligner deals
pair i of each block to lane i, so the four lanes always work on adjacent
samples of one block. A record is the sequence of beats up to and including
the beat with ``in_last`` set. A record of N beats gives exactly N blocks, and
the result stream of each emitting micro-operation gives exactly N beats.

An egress beat holds four FP32 results. Lane i's result occupies bits
``32*i+31 : 32*i``. ``out_tag`` carries the waveform tag of the emitting
micro-operation and ``out_last`` marks the last beat of a record on a tag.

3 Execution model
=================

3.1 Passes
----------

The sequencer runs the program held in the operation list, entries ``START``
to ``END`` inclusive, once for every pass. A pass consumes one to four blocks,
in order, into the lane's input slots 0 to 3. Every cycle the sequencer issues
at most one micro-operation and broadcasts it to the four lanes, which execute
it in lockstep on their own sample pair. One issued micro-operation therefore
gives four results.

Every micro-operation names a block slot (``BLK``). A micro-operation with
``CONSUME`` set takes the next aligned block into slot ``BLK``. The result of
every micro-operation belongs to the block in its slot ``BLK``.

All slots are marked empty at the start of a pass. A consume that finds an
aligned block marks its slot valid. A pass never spans two records. Once the
block with the record's last flag has been consumed in a pass, every later
consume of that pass marks its slot empty without waiting for input. A
micro-operation whose slot ``BLK`` is empty when it reaches issue is squashed.
It has no effect on registers, banks, the egress or the carry network. The
next pass then starts with the next record. For example, the three-block
divide program on a record of four blocks issues t0 to q2 for blocks 0 to 2,
then t0, y0 and q0 for block 3, and squashes the operations of slots 1 and 2.

3.2 Micro-operation format
--------------------------

An operation list entry is 64 bits wide. Its fields are listed in the
following table.

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
63:60      ``OPCODE``   operation, see 3.3
59         ``CONSUME``  take the next aligned block into slot ``BLK``
58         ``LAST``     an emit that closes the record on its tag, see 3.6
57:56      ``BLK``      block slot that the result belongs to
55:54      ``CTX``      carry context of an integrate or derivative
53:52      ``DKIND``    destination: 0 none, 1 register, 2 bank word, 3 egress
51:47      ``DIDX``     register number, or waveform tag in bits 48:47
46:45      ``AKIND``    source A: 0 register, 1 input A, 2 input B, 3 bank word
44:40      ``AIDX``     source A register number, or slot in bits 41:40
39:37      ``BKIND``    source B: as source A, or 4 immediate
36:32      ``BIDX``     source B register number, or slot in bits 33:32
31:0       ``FIELD``    immediate, or bank address and scale
=========  ===========  =========================================================

Input A and input B of a slot are the converted channel A and channel B
samples of the block in slot ``xIDX[1:0]``. Source B kinds 5 to 7 are reserved
and read as +0. Where source B is an immediate, ``FIELD`` is the 32-bit
immediate. Otherwise ``FIELD`` holds the bank address and the integrate scale:

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
31:30      ``BANK``     bank 0 to 3
29         ``REL``      0 absolute, 1 record-relative
28:21      ``OFFSET``   word address, or offset from the block counter
20:13      ``SCALE``    integrate scale exponent s, signed
12:0       reserved     written as zero
=========  ===========  =========================================================

A micro-operation uses at most one bank address. A bank source and a bank
destination in one micro-operation address the same word. A micro-operation
with an immediate cannot address a bank.

The bank word address is ``OFFSET`` for an absolute access. For a relative
access it is ``(OFFSET + (k mod SEGLEN)) mod 256``, where k is the index of
slot ``BLK``'s block within its record (0 for the first block).

3.3 Operations
--------------

The operations, their sources and their write-back latency are listed in the
following table. Latency counts cycles from issue to write-back, and a
micro-operation issued that many cycles after another can read its result.

======  ========  ==========================  ==========  =========
Code    Name      Result                      Unit        Latency
======  ========  ==========================  ==========  =========
0       NOP       none                        none        -
1       ADD       A + B                       adder       3
2       SUB       A - B                       adder       3
3       MUL       A * B                       multiplier  3
4       DIVT      t = b * seed(b), B is b     multiplier  3
5       DIVY      y = seed(b) * (2 - t),      multiplier  3
                  A is t, B is b
6       DIVQ      q = a * y, A is a, B is y   multiplier  3
7       INTEG     running sum of A            accumulator 8
8       DERIV     A minus previous sample     adder       7
9-15    reserved  executed as NOP             -           -
======  ========  ==========================  ==========  =========

FP32 operations read bits 31:0 of a 40-bit operand, so an emitted t or y
gives its bits 31:0. DIVT ignores source A, and INTEG and DERIV ignore source
B.

A divide ``q = a / b`` takes three issue slots: DIVT, DIVY and DIVQ. A program
unrolled over three blocks (t0 t1 t2 y0 y1 y2 q0 q1 q2) issues without a stall,
so divides sustain four results every three cycles.

3.4 Registers and banks
-----------------------

Each lane has ``RF_DEPTH`` registers of 40 bits. An FP32 value occupies bits
31:0 with bits 39:32 zero. The divide intermediates t and y use all 40 bits
(see 4.5). Register numbers at or above ``RF_DEPTH`` read as zero and are not
written.

Each lane has four banks of 256 words. A bank word holds one 40-bit register
value in bits 39:0, and bits 63:40 are written as zero. Input slots, bank
words and immediates are read as 40-bit values with the upper bits zero.

3.5 Issue rules
---------------

The sequencer issues in program order. Cycle numbers below count clock edges
at the lane. A micro-operation issued at T enters the lane input register at
edge T, reads its registers in the following cycle and loads its operand
registers at T + 1. Its result is written at edge T + L + 1, where L is its
latency from 3.3, and the same edge loads the result into the operand
register of a micro-operation issued at T + L, which therefore reads it
without a stall. Its bank read address enters the lane input register at
T - 1, and the SRAM reads it at edge T, so the bank word joins the other
operands in the operand register at T + 1. A bank write lands in the SRAM at
T + L + 2, one edge after the result is written. Issue of a micro-operation
at T stalls while any of the following holds.

* It reads a register that an earlier micro-operation issued after T - L'
  writes, where L' is that operation's latency.
* It writes a register that an earlier micro-operation writes at or after
  its own write edge.
* Its write edge is already reserved by an earlier micro-operation with a
  destination.
* It reads a bank in which an earlier micro-operation's write lands at or
  after T.
* It has ``CONSUME`` set, the current record has not ended in this pass, and
  no aligned block is waiting.
* It emits and the sequencer holds no egress credit.
* It emits and an earlier emitting micro-operation writes at or after its
  own write edge.

Write-back covers register, bank and egress destinations alike, so each cycle
has at most one write-back. A squashed micro-operation reserves nothing. The
egress is ordered like a register, so emitted beats reach the egress buffer
in issue order even where their latencies differ.

NOP and the reserved operations write and emit nothing, whatever their
destination, and a ``CONSUME`` on them still takes a block. A program without
``CONSUME`` squashes every micro-operation and keeps the sequencer busy until
RUN is cleared.

Register, slot and bank contents are not defined after reset. A program must
write a register or bank word, and consume a slot in the current pass, before
it reads them. A micro-operation that reads and writes one bank word reads
the old value.

3.6 Egress
----------

An emitting micro-operation writes one beat into the egress buffer. The beat's
tag is ``DIDX[1:0]``. ``out_last`` is set on the beat of an emit with ``LAST``
set whose block is the last block of its record. The sequencer holds one
credit for every free egress buffer entry, and takes one at issue of an emit.
Beats leave in issue order.

3.7 Carry network
-----------------

Integrate and derivative micro-operations carry state across lanes and blocks
through the carry network at the top. The network holds four contexts, named
by ``CTX``. Each context holds a 64-bit sum C, a non-finite state and a
previous sample. A context is cleared when a carry operation on it works on
the first block of a record. The operations on one context must appear in
block order in the program, so a program holds at most four carry operations
on different contexts, or several on one context in block order.

A lane registers its converted operand on ``carry_out`` at T + 2 and receives
``carry_in`` in its input register at T + 5. The network has two register
stages, at T + 3 and T + 4, and accepts one carry operation every cycle.

4 Arithmetic
============

4.1 FP32 format and rounding
----------------------------

Arithmetic is IEEE 754 binary32 with round to nearest, ties to even.
Subnormal operands are read as zero of the same sign. A result is rounded as
if the exponent range were unbounded. A rounded result whose magnitude is
below 2^-126 is flushed to zero of the result's sign. A rounded result above
the largest finite value becomes infinity of the result's sign. Every NaN
result is the quiet NaN 0x7FC00000.

Zero signs follow IEEE 754 for round to nearest: x + (-x) is +0, (-0) + (-0)
is -0, and a product's sign is the exclusive OR of the operand signs.
Infinity minus infinity of the same sign and zero times infinity give NaN.

4.2 Sample conversion
---------------------

A converted input is the signed 16-bit sample as an FP32 value. The
conversion is exact.

4.3 Adder and multiplier
------------------------

ADD, SUB and MUL follow 4.1. DERIV computes ``A - P`` with the same rules,
where P is the previous sample defined in 4.7.

4.4 Reciprocal seed
-------------------

For a normal divisor b with mantissa ``m = 1.f`` (f of 23 bits), the seed is a
piecewise linear approximation of 1/m on 128 segments. With ``i = f[22:16]``
and ``d = f[15:6]``:

* ``C0(i) = floor(2^31 / (128 + i))``
* ``C1(i) = C0(i) - floor(2^31 / (129 + i))``
* ``y0 = C0(i) - floor(C1(i) * d / 2^10)``

y0 is an unsigned fixed-point value in units of 2^-24, in (2^23, 2^24]. The
seed ignores the sign and exponent of b.

4.5 Divide steps
----------------

Let ``M(x)`` be the 24-bit significand of a normal x in units of 2^-23
(``2^23 + f``). A divisor class is normal, zero (zero or subnormal), infinite
or NaN.

DIVT writes ``t = M(b) * y0 - 2^47`` as a 40-bit two's-complement value, which
is exact. For a divisor that is not normal, DIVT writes zero.

DIVY reads t and b. With ``e = floor(t / 2^11)`` (arithmetic shift) it
computes ``Y = y0 * (2^36 - e)`` and ``y28 = floor(Y / 2^32)``, in units of
2^-28. It writes the 40-bit value ``{class, sign(b), exponent field(b),
y28[28:0]}``, with the class in bits 39:38 (0 normal, 1 zero, 2 infinite, 3
NaN), the sign in bit 37 and the biased exponent field in bits 36:29. For a
divisor that is not normal, y28 is zero.

DIVQ reads a and y and gives q as follows.

* a is NaN or the class is NaN: NaN.
* The class is zero: NaN if a is zero, otherwise infinity.
* The class is infinite: NaN if a is infinite, otherwise zero.
* a is infinite: infinity.
* a is zero: zero.
* Otherwise ``P = M(a) * y28`` in units of 2^-51, and
  ``q = P * 2^(Ea - Eb - 51)``, rounded to 24 bits by 4.1, where Ea and Eb
  are the unbiased exponents.

The sign of q is the exclusive OR of the signs of a and b, also for infinite
and zero results. The quotient lies within one unit in the last place of the
exact quotient wherever the exact quotient is a normal number.

4.6 Integrator
--------------

INTEG converts its operand A to ``F = A * 2^s``, rounded to the nearest
integer with ties to even and saturated to the 64-bit two's-complement range,
where s is ``SCALE``. A non-finite operand gives F = 0 and sets the operand's
non-finite code (+infinity, -infinity or NaN). For block k of a record, lane i
produces

* ``S(i) = C(k) + F(0) + ... + F(i)``, exact,
* the result ``sat64(S(i)) * 2^-s`` as FP32 by 4.1.

The context's sum is updated once per block, ``C(k+1) = sat64(C(k) + F(0) +
F(1) + F(2) + F(3))``, with ``C(0) = 0``. Each lane output and each C(k+1)
saturates once, so the result does not depend on the grouping of the sum. A
saturation of F, of a lane output or of C(k+1) sets the sticky status bit
``STATUS.SAT``.

A carry operation on the first block of a record clears the whole context
first: its sum, its non-finite state and its previous sample. A lane output
that overflows to infinity from finite operands leaves the context's
non-finite state unchanged. A saturation sets ``STATUS.SAT`` even where the
lane's output is replaced by an infinity or NaN.

The non-finite state of a context is none, +infinity, -infinity or NaN. Two
codes combine as IEEE 754 addition of infinities does (+infinity with
-infinity gives NaN, and NaN absorbs all). Lane i's output combines the
context's state before block k with the codes of lanes 0 to i. Where that is
not none, the output is the infinity or NaN that it names. The context's state
after block k combines all four lanes, and it holds for the rest of the
record.

The network sends ``carry_in = C(k) + F(0) + ... + F(i-1)`` to lane i as a
67-bit two's-complement value, with the combined non-finite code of the
context and lanes 0 to i-1.

4.7 Derivative
--------------

DERIV gives ``A - P`` by 4.1 and never uses the non-finite state. For lanes 1 to 3, P is the operand A of lane i-1 in the
same block. For lane 0, P is lane 3's operand A from the previous block of the
same context. In the first block of a record, lane 0's P is its own operand,
so its first result is +0 for a finite operand.

5 Aligner
=========

The aligner removes a skew of d samples between the channels, where d is the
signed register ``SKEW`` in -1023 to +1023. Output sample pair n of a record is
``(A[n - dA], B[n - dB])``, with ``dA = 0`` and ``dB = d`` for d >= 0, and
``dA = -d`` and ``dB = 0`` for d < 0. A sample at a negative index reads zero.
The delayed channel's last ``|d|`` samples are never output, so a record of N
beats gives exactly N blocks.

The aligner never waits for a later beat. Each block leaves the aligner a fixed
number of cycles after its beat was accepted, whatever the skew and the gaps
between beats. The delay line is held in the two 256x128 SRAMs, and the newest
beats are kept in flip-flops, so that every SRAM access has a free cycle.

6 Latency
=========

A single add without contention reaches the east port at most 16 cycles after
its beat is accepted at the west port. The stages of that path are listed in
the following table.

=============================================  ======
Stage                                          Cycles
=============================================  ======
Ingress register                               1
Aligner, including the SRAM read               2
Sequencer issue register                       1
Lane input register                            1
Operand crossbar with sample conversion        1
FP32 adder                                     3
Top pipeline register in the channel           1
Egress buffer and east port register           1
Total                                          11
=============================================  ======

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

The clocks are listed in the following table, under their constraint names.

============  ==========================================  =========  ======
Clock         Source                                      Period     Mode
============  ==========================================  =========  ======
``clk``       ``u_pll/CLK_OUT``, six times the reference  1.0667 ns  func
``aclk``      ``clk`` divided by two                      2.1334 ns  func
``ref_clk``   port ``pll_ref_clk``                        6.4 ns     func
``scan_clk``  port ``scan_clk``, PLL bypassed             10.0 ns    shift
============  ==========================================  =========  ======

A test multiplexer follows the PLL output and selects ``scan_clk`` in test
mode. A root clock gate follows it. The gate is held off until the PLL reports
lock and is forced on in test mode. The ``aclk`` divider is a toggle register
on the gated clock, and in test mode a second test multiplexer puts
``scan_clk`` on the ``aclk`` tree. The rising edges of ``aclk`` coincide with
every other rising edge of ``clk``, and paths between the two are fully timed.
``clk_out`` and ``aclk_out`` forward both clocks to the neighbors.

7.2 Modes
---------

The sign-off modes are ``func`` (``test_mode`` = 0, ``scan_enable`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_enable`` = 1). Scan capture runs with
``test_mode`` = 1 and ``scan_enable`` = 0 on ``scan_clk``.

7.3 Resets
----------

``rst_n`` resets the core domain, ``axi_rst_n`` the AXI domain and
``pll_reset`` the PLL. Each pin reset passes through a two-stage synchronizer
in its own domain, for assertion and release alike, and is registered once
more before it fans out. A domain is in reset from the clock edge at which its
synchronized reset is asserted. The PLL lock flag passes through a lock
synchronizer whose output falls at once when lock is lost and rises two
cycles after lock. A domain's combined reset is its synchronized pin reset or
the lock synchronizer's output being low. Functional registers use
synchronous resets.

The handshake outputs (``in_ready``, ``out_valid`` and the AXI4-Lite ready and
valid outputs) are registers that the combined reset clears at a clock edge,
so they change only in time with the clock. They are also gated by the lock
synchronizer's output, so they fall at once when lock is lost and the clock
stops. In test mode the lock term is removed, the root gate is on, and each
domain's reset comes from its pin past the synchronizers.

The minimum lengths of the resets are listed in the following table.

==============  =============================================================
Reset           Minimum asserted length
==============  =============================================================
``rst_n``       16 ``clk`` cycles with the PLL locked
``axi_rst_n``   8 ``aclk`` cycles with the PLL locked
``pll_reset``   4 reference clock cycles
==============  =============================================================

A reset of the core domain alone clears the aligner, the sequencer, the carry
network, the egress buffer, the lanes and the core-domain registers. The
operation list keeps its contents. While the core domain is in reset, AXI4-Lite
accesses to core-domain addresses complete with SLVERR. A reset of the AXI
domain alone clears the AXI4-Lite slave and its registers, and the core keeps
running its program. A PLL reset or a loss of lock resets both domains.

8 Register map
==============

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. The registers
are listed in the following table. Accesses to addresses not listed complete
with SLVERR.

==========  ==========  ======  ======  =================================================
Address     Name        Domain  Access  Contents
==========  ==========  ======  ======  =================================================
0x000       ID          AXI     RO      0x574D4501
0x004       RSTAT       AXI     RO      bit 0: core domain in reset
0x010       CTRL        core    RW      bit 0: RUN
0x014       STATUS      core    RO/W1C  bit 0: BUSY (RO), bit 1: SAT (W1C)
0x018       PROG        core    RW      bits 7:0 START, bits 15:8 END
0x01C       SKEW        core    RW      bits 10:0, signed skew d, -1023 to +1023
0x020       SEGLEN      core    RW      bits 7:0, segment length, 0 means 256
0x800-FFF   OPLIST      core    RW      entry n low word at 0x800 + 8n, high at +4
==========  ==========  ======  ======  =================================================

Setting RUN starts the sequencer at ``START``. Clearing RUN stops issue at the
end of the current pass. BUSY is set while a pass is in progress or results
are in flight. Writes to PROG, SKEW, SEGLEN and OPLIST while RUN or BUSY is set
complete with SLVERR and have no effect, and so do reads of OPLIST. A write
of -1024 to SKEW, or a write with a strobe other than all ones, completes with
SLVERR and has no effect. A write of
an entry's low word is held until the write of its high word, which writes
both halves to the operation list.
