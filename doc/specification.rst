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
immediate. Otherwise ``FIELD`` holds the bank address and the integrate scale.
An integrate takes ``SCALE`` from bits 20:13 whatever ``BKIND`` is.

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

======  ========  ==========================  ===========  =======
Code    Name      Result                      Unit         Latency
======  ========  ==========================  ===========  =======
0       NOP       none                        none         -
1       ADD       A + B                       adder        3
2       SUB       A - B                       adder        3
3       MUL       A * B                       multiplier   3
4       DIVT      t = b * seed(b), B is b     multiplier   3
5       DIVY      y = seed(b) * (2 - t),      multiplier   3
                  A is t, B is b
6       DIVQ      q = a * y, A is a, B is y   multiplier   3
7       INTEG     running sum of A            accumulator  8
8       DERIV     A minus previous sample     adder        7
9-15    reserved  executed as NOP             -            -
======  ========  ==========================  ===========  =======

FP32 operations read bits 31:0 of a 40-bit operand, so an emitted t or y
gives its bits 31:0. DIVT ignores source A, and INTEG and DERIV ignore source
B.

A divide ``q = a / b`` takes three issue slots: DIVT, DIVY and DIVQ. A program
unrolled over three blocks (t0 t1 t2 y0 y1 y2 q0 q1 q2) issues without a stall,
so divides sustain four results every three cycles.

3.4 Registers and banks
-----------------------

Each lane has ``RF_DEPTH`` registers of 40 bits, and ``RF_DEPTH`` is 12. An
FP32 value occupies bits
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

NOP and the reserved operations read no source and write and emit nothing,
whatever their fields, and a ``CONSUME`` on them still takes a block. A program without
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
credit for every free place in the egress (see 6.4), and takes one at issue
of an emit. Beats leave in issue order.

3.7 Carry network
-----------------

Integrate and derivative micro-operations carry state across lanes and blocks
through the carry network at the top. The network holds four contexts, named
by ``CTX``. Each context holds a 64-bit sum C, a non-finite state and a
previous sample. An integrate on the first block of a record starts the
context's sum afresh, and a derivative on it starts the previous sample
afresh, as 3.9 states. The operations on one context must appear in
block order in the program, so a program holds at most four carry operations
on different contexts, or several on one context in block order. An
integrate and a derivative may share a context.

3.8 Sequencer
-------------

The sequencer reads the operation list ahead into a four-entry buffer, which
lets it issue one micro-operation per cycle. The entry after ``END`` is
``START`` again, and passes follow each other without a gap while RUN is set.
Where ``START`` is greater than ``END`` the program runs from ``START`` to 255
and continues at 0 up to ``END``.

Each entry spends at least one cycle at the head of the buffer, and a
squashed micro-operation therefore takes one issue cycle. The hazard checks
of 3.5 are made one cycle ahead and registered, and the decision for the next
head is ready at the start of its cycle. The scoreboard compares all 32
register numbers, including those at or above ``RF_DEPTH``. The
write-after-write rule of 3.5 applies to all destinations, as follows.

* A register destination is matched by its register number.
* A bank destination is matched by its bank, whatever the word.
* Emits are matched with each other, whatever the tag.

An add that emits right after an integrate that emits therefore waits until
its write-back comes after the integrate's. NOP and the reserved operations
have no destination, reserve no write-back cycle and take no credit.

The record-relative block index k is kept modulo ``SEGLEN`` as blocks are
consumed, and it returns to 0 after the last block of a record.

Setting RUN starts a pass at ``START`` when no pass is active. Clearing RUN
lets the current pass run to ``END``, after which issue stops. A pass that
has not consumed a block yet and waits at a consume for input is dropped at
once when RUN is clear, since it has had no effect. A pass that has consumed
a block and waits for input keeps the sequencer busy until the input
arrives or the core domain is reset.

BUSY is set while any of the following holds.

* A pass is in progress.
* A micro-operation was issued in the last 12 cycles.
* An egress credit is outstanding, which includes the cycle in which a
  credit returns.

The 12 cycles span the last effect of an integrate, which is STATUS.SAT at
T + 8 (see 6.3).

3.9 Carry network structure
---------------------------

The network is split into two columns. The west column serves lanes 0 and 1
and the east column lanes 2 and 3. Each column sits between the carry pins
of its two lanes. The stages of a carry operation are listed in the
following table, in lane clock edges from the edge T defined in 3.5.

=====  ==================================================================
Edge   Register
=====  ==================================================================
T + 2  lane ``carry_out``: F(i) for an integrate, operand A for a derivative
T + 3  column sum of each column's two lanes, lower lane's operand, base
T + 4  ``carry_in`` of all four lanes, context state
T + 5  lane carry input register
=====  ==================================================================

The base is the context's sum C(k) for an integrate, zero for an integrate on
the first block of a record, and the context's previous sample for a
derivative. Where the operation before is of the same kind and works on the
same context, its result is forwarded into the base. The network thus accepts one carry operation per
cycle on any mix of contexts. Only the west column's sum and the base
cross from the west column to the east column.

For an integrate, lane 0 receives the base, lane 1 the base plus F(0), lane 2
the base plus the west column's sum, and lane 3 the base plus the west
column's sum plus F(2). The new context sum is the saturated sum of the base
and both column sums, and a saturation there gives a one-cycle pulse that sets
``STATUS.SAT``. Non-finite codes combine as the bitwise OR of the 2-bit codes
(0 none, 1 +infinity, 2 -infinity, 3 NaN), which gives the result of 4.6.

For a derivative, each column passes its upper lane's operand to the next
column, and lane i receives lane i-1's operand. Lane 0 receives the context's
previous sample, or its own operand on the first block of a record. Lane 3's
operand becomes the context's previous sample. Bits 66:32 of ``carry_in`` and
the codes are zero for a derivative, and a derivative never sets
``STATUS.SAT``.

The sum and the non-finite state of a context are written only by
integrates, and the previous sample only by derivatives. An integrate on the
first block of a record starts from a zero sum and no non-finite state, and a
derivative on the first block uses lane 0's operand as its previous sample.
Neither reads state from an earlier record. The context state is not reset.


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

An integrate on the first block of a record starts from a zero sum and no
non-finite state, as 3.9 states. A lane output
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

DERIV gives ``A - P`` by 4.1 and never uses the non-finite state. For lanes
1 to 3, P is the operand A of lane i-1 in the same block. For lane 0, P is
lane 3's operand A from the previous block of the same context. In the first
block of a record, lane 0's P is its own operand, so its first result is +0
for a finite operand.

5 Aligner
=========

5.1 Deskew
----------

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

The skew is decoded from ``SKEW`` in each cycle, and a change applies at once
to all beats in the aligner. ``SKEW`` must therefore be written only while no
beat of a record is in the aligner or still to come. A value of -1024 in the
register behaves as a skew of 0.

5.2 Delay line
--------------

The magnitude of the skew is split into a delay of D beats and a shift of r
samples, ``|d| = 4D + r``. The delayed channel of output beat k is taken from
beats k - D and k - D - 1 of the record through a funnel shift by r samples.
The delayed samples of beat k - D - 1 are kept in a register from the previous
beat, and beat k - D is read from the delay line. With D = 0 the delay line is
not used and beat k - D is the beat itself.

The delay line holds one beat in each SRAM word. Beat j of a record is written
to SRAM ``j[0]`` at word ``j[8:1]``. Even beats go to one SRAM and odd beats
to the other, and each beat is written once and read once. For an odd D the read
of beat k - D goes to the other SRAM than beat k, and beat k is written in the
same cycle from the ingress register. For an even D both fall in one SRAM, so
beat k is written one cycle later from the stage register, when the read of
beat k + 1 - D goes to the other SRAM. No SRAM takes a read and a write in one
cycle.

The beat index restarts at 0 after the beat with ``in_last``. Beats before the
record start are marked absent and read as zero, and no word of an earlier
record is used. A record longer than 512 beats reuses the SRAM words, which is
safe since D is at most 255.

5.3 Block queue
---------------

A block takes a fixed latency of 3 cycles from acceptance to the head of
the block queue: the ingress register, the stage register with the SRAM read,
and the queue entry. The pipeline ahead of the queue never stalls. The queue
holds 4 blocks.

``in_ready`` is a register. It is cleared when the blocks accepted and not yet
taken by the sequencer would fill the queue. At most 4 such blocks exist,
and the queue cannot overflow. A sequencer that takes one block per cycle
keeps ``in_ready`` high. ``in_ready`` is low while the core domain is in reset
and for one cycle after. After a relock it rises at root edge 7, with the
other handshake outputs (see 7.4), so the first beat is taken at root edge 8.

6 Pipelines and latency
=======================

6.1 West to east
----------------

A single add without contention reaches the east port at most 16 cycles after
its beat is accepted at the west port. The stages of that path are listed in
the following table, one cycle for each register.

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

The ingress register loads at the edge at which the beat is accepted, so
``out_valid`` rises at the tenth clock edge after that edge.

6.2 Lane units
--------------

The lane's units are listed in the following table with the edge at which
each register loads, counted from the edge T at which the micro-operation
enters the lane input register. All units read their operands from the operand
registers, which load at T + 1. The bank read address enters the lane at
T - 1, and the SRAM reads it at T.

==============  ====================  =================================================  =======
Unit            Operations            Registers                                          Latency
==============  ====================  =================================================  =======
Adder           ADD, SUB              T + 2 aligned operands, T + 3 sum and leading      3
                                      zeros, T + 4 result written
Multiplier      MUL, DIVQ             T + 2 multiplicand and digits, T + 3 reduced       3
                                      rows, T + 4 result written
Multiplier      DIVT, DIVY            T + 2 seed and digits, T + 3 reduced rows,         3
                                      T + 4 result written
Accumulator     INTEG                 T + 2 F(i), T + 5 carry input, T + 6 saturated     8
                                      sum, T + 7 leading zeros, T + 8 shifted value,
                                      T + 9 result written
Derivative      DERIV                 T + 2 operand, T + 5 carry input, T + 6 and        7
                                      T + 7 adder stages, T + 8 result written
==============  ====================  =================================================  =======

The unit outputs pass a one-hot select and are written at T + L + 1 into the
register file, the result port register and the bank write register, so the
bank SRAM writes at T + L + 2. At the same edge the result is forwarded into
the operand register of a micro-operation issued at T + L, whose register
file read in the cycle before could not see it yet. An adder or multiplier
operation without a destination is dropped at the lane input, while a carry
operation always runs, since the carry network needs its operand.

6.3 Top units
-------------

The pipelines at the top are listed in the following table. Edges are counted
from the acceptance edge A for the aligner and from the lane edge T for the
rest. The sequencer's issue register loads at T - 1.

===============  ===========================================================
Unit             Registers
===============  ===========================================================
Aligner          A ingress, A + 1 stage and SRAM read, A + 2 queue entry
Sequencer        entry buffer, hazard decision, T - 1 issue register
Carry network    T + 3 column sums, T + 4 ``carry_in`` and context state
Egress           T + L + 2 channel register, T + L + 3 east port at the earliest
STATUS.SAT       T + 4 for a saturated F, T + 5 for a context sum, T + 8 for a
                 lane output
===============  ===========================================================

6.4 Egress buffer
-----------------

The egress buffer holds 13 beats behind a skid register and the east port
register. The credits count 15 places, the buffer entries, the skid register
and the port register, and the sequencer starts with 15 credits. The buffer
moves on registered state alone. Its head, or the channel register when the
buffer is empty, is taken whenever the skid register is empty. The taken beat
loads the east port register when the port is free and the skid register when
the port is stalled, and a free port takes the beat in the skid register
first. An empty buffer is bypassed, and a lone beat reaches the port one cycle
after the channel register. A credit returns one cycle after its beat leaves
the east port, and it can be used by the issue decision in the cycle after
that. No beat is dropped when ``out_ready`` is low.

``out_ready`` reaches only the load of the east port register, the valid flag
of the skid register and the credit return register. Its input delay leaves
about half the period inside the chip, and the buffer's clock gates are
clocked ahead of the registers after the top's clock tree. A path from
``out_ready`` through the buffer's pointers and write decode to those gates
does not fit that budget.

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

The clocks are listed in the following table, under their constraint names.

============  ==========================================  =========  ======
Clock         Source                                      Period     Mode
============  ==========================================  =========  ======
``clk``       ``u_pll/CLK_OUT``, six times the reference  1.0667 ns  func
``aclk``      ``clk`` gated on every other edge           2.1334 ns  func
``ref_clk``   port ``pll_ref_clk``                        6.4 ns     func
``scan_clk``  port ``scan_clk``, PLL bypassed             10.0 ns    shift
============  ==========================================  =========  ======

A test multiplexer follows the PLL output and selects ``scan_clk`` in test
mode. Two root clock gates of the same cell follow it, one for ``clk`` and
one for ``aclk``, so that both trees leave the root through matched cells
in every mode. The ``clk`` gate is held off until the PLL reports lock. The
``aclk`` gate passes every other root edge: its enable comes from a toggle
register on ``clk``, so ``aclk`` is high for half a ``clk`` period and low
for one and a half. Test mode forces both gates on, which puts ``scan_clk``
on both trees. The rising edges of ``aclk`` coincide with every other
rising edge of ``clk``, and paths between the two are fully timed in every
mode. The toggle register restarts low at each lock, and the first rising
edge of ``aclk`` falls on the second edge of the gated clock. The ``aclk``
tree is built to the insertion delay of the ``clk`` tree. ``clk_out`` and
``aclk_out`` forward both clocks to the neighbors, and they stop with the
gated clock.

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
more before it fans out. A domain's combined reset is its synchronized pin
reset or the lock synchronizer's output being low (see 7.4). Functional
registers use synchronous resets.

The path of a pin reset into its domain is listed in the following table, in
clock edges of the domain counted from the first edge that samples the pin.
Release follows the same path.

=====  ====================================================================
Edge   Event
=====  ====================================================================
1      first synchronizer stage
2      second synchronizer stage
3      fan-out register, the domain's reset is asserted
4      the top registers of the domain take their reset values
5      the lane registers take their reset values (core domain only)
=====  ====================================================================

A domain is in reset from the edge at which its reset is asserted (edge 3)
until the edge at which it is released. The handshake outputs (``in_ready``,
``out_valid`` and the AXI4-Lite ready and valid outputs) are registers that
take their reset value at edge 4, so they change only in time with the clock.
A beat or access that completes at edge 4 is discarded with the rest of the
domain's work. The handshake outputs are also gated by the lock synchronizer's
output, so they fall at once when lock is lost and the clock stops. In test
mode the lock term is removed, the root gate is on, and each domain's reset
comes from its pin past the synchronizers.

The minimum lengths of the resets are listed in the following table, with the
least length that the logic itself needs.

==============  =====================================  ===================
Reset           Minimum asserted length                Needed by the logic
==============  =====================================  ===================
``rst_n``       16 ``clk`` cycles with the PLL locked  2 ``clk`` cycles
``axi_rst_n``   8 ``aclk`` cycles with the PLL locked  1 ``aclk`` cycle
``pll_reset``   4 reference clock cycles               none in the model
==============  =====================================  ===================

The core reset must be seen by at least one ``aclk`` edge, which takes two
``clk`` cycles. The AXI4-Lite slave then ends a forwarded access with SLVERR.
With a shorter reset the core-domain registers would drop the access, and the
slave would offer it again after the reset, and it would act twice. The AXI
domain takes its reset in one edge. An access in flight then gets no
response, and its effect in the core may already have taken place. The PLL model stops its output at the rising edge of
RESET, and the lock synchronizer clears at once. The PLL reset length is
therefore a requirement of the macro. The stated lengths keep a margin over these
needs, and the 16 ``clk`` cycles and the 8 ``aclk`` cycles are the same time.
Both pin resets are sampled by the gated clocks and act only while the PLL
is locked or in test mode.

7.4 Lock synchronizer
---------------------

The PLL's ``LOCK`` flag enters a 7-stage chain on the ungated root clock.
All stages fall at once when ``LOCK`` falls, and stage n rises at the
(n + 1)th root clock edge after ``LOCK`` rises. Where ``LOCK`` rises at a root
edge, that edge may count as the first. The stages are used as listed in the
following table.

=====  ==================  ======================================================
Stage  Rises at root edge  Use
=====  ==================  ======================================================
1      2                   root clock gate opens, first gated edge at root edge 3
2      3                   ``aclk`` enable starts, first ``aclk`` edge at 4
3      4                   core reset released at root edge 5
4      5                   AXI reset released at the ``aclk`` edge at root edge 6
6      7                   handshake outputs open
=====  ==================  ======================================================

The core domain takes its reset at root edges 4 and 5 and the AXI domain at
root edge 6. Both domains thus take a reset edge before any handshake output
can rise. The first edge after lock of each domain (root edge 3 for the core,
root edge 4 for the AXI domain) and the first two edges of the lanes still see
the reset from before the clock stopped, and they run with the state held
since then. A pending
operation-list or bank write can land at that edge. Nothing reaches a port,
since the handshake outputs are still closed. The handshake inputs reach the
units through the same lock term as the outputs, so no unit takes a transfer
before root edge 8. ``in_ready`` can rise at root edge 7, and the first
ingress beat is taken at root edge 8 or later.

When ``LOCK`` falls, both root gates close without a glitch and both clocks
stop. The registers keep their state until the clock returns, and the
handshake outputs fall at once. The two gates close on their own enables, so
``aclk`` can pass one edge more than ``clk`` as the stages clear. The AXI
reset term (stage 4) is then already low, so that edge resets the AXI domain
and nothing reaches a port.

7.5 Reset of one domain
-----------------------

A reset of the core domain alone clears the aligner, the sequencer, the carry
network, the egress buffer, the lanes and the core-domain registers. The
beats in the aligner and the egress buffer and the issued micro-operations
are lost. The operation list keeps its contents. While the core domain is in
reset, AXI4-Lite accesses to core-domain addresses complete with SLVERR, and
the AXI-domain registers answer. A reset of the AXI domain alone clears the
AXI4-Lite slave, and the core keeps running its program. A PLL reset or a loss
of lock resets both domains as described in 7.4.

8 Register map
==============

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Its registers,
their fields, reset values and access rules are given in Baalbek-WME
Interfaces, section 4.

9 Floorplan
===========

9.1 Outline and regions
-----------------------

The die is a rectangle of about 2:1, long side west to east. The utilization
of a level is its standard-cell area divided by the core area less the
footprints and halos of partitions and macros. Its target at the start is
54% in each partition and at the top. The lane meets it; the top starts
under it (9.3), since its west strip is set by the PLL with its halo and the
three SRAMs rather than by the top's cells. The channels count as top area.

The four lanes form a 2 x 2 cluster east of a west strip, numbered by column.
The placement of the lanes is listed in the following table.

=============  ===========  ===========
Instance       Position     Orientation
=============  ===========  ===========
``u_lane0``    north-west   R0
``u_lane1``    south-west   MX
``u_lane2``    north-east   R0
``u_lane3``    south-east   MX
=============  ===========  ===========

All lane pins lie on the lane's south edge, which faces the central
horizontal channel in both rows. Sample pins are at the west end, result pins
at the east end, and the clock, micro-operation and carry pins in the middle,
and data flows west to east through each lane. The horizontal and vertical
channels between the lanes are at most 12 um wide. They hold routing,
repeaters, the top's pipeline registers and the carry network, whose west
column lies between the carry pins of lanes 0 and 1 and whose east column
between those of lanes 2 and 3.

The west strip holds the PLL in the south-west corner against the south edge,
aligner SRAM 0 above it with its pins facing east, and, east of the PLL's
halo, the operation-list SRAM against the south edge and aligner SRAM 1
against the north edge, both with their pins facing west. Halos only keep
cells out, so they may overlap: the operation-list SRAM stands where the
PLL's halo ends, and one SRAM halo from the lanes, and aligner SRAM 1 stands
further west, with a street of at least 6.48 um between it and the lanes for
the nets that enter the central channel round its south-east corner. The
three SRAMs' pins face one column between them, which holds the aligner, the
sequencer and the AXI4-Lite registers, and the ingress registers lie along
the west edge.
No SRAM is turned on its side, since the kit's SRAM pins have no access point
on a horizontal edge. A narrow east strip holds the egress buffer, the skid
register and the east port registers.

9.2 Pins and keep-outs
----------------------

The ingress pins are on the west edge and the egress pins on the east edge.
The AXI4-Lite, PLL, reset, test and forwarded-clock pins are on the south
edge, with the PLL pins next to the PLL. The PLL blocks M1 to M5 over its
area, and a 5 um halo around it is kept free of cells. Its supply pins are
fed from separate bumps and not tied to the core grid. The lanes route on M1
to M6, the top on M1 to M7, and M8 and M9 carry power.

Each lane keeps its signal wires off M6 in a corridor 36 um deep along its pin
edge, and its abstract leaves M6 open there, so that the top's west-east nets
cross over the lanes as well as through the central channel. The lane's M6
supply straps run through the corridor, since they are its supply pins.

Inside a lane the four banks stand in a row along the edge away from the
channel, as two face-to-face pairs centered on the quarter points of the
lane. The pins of each pair face a gap that holds the bank registers. The
register file and the operand crossbar sit between the banks and the units,
and the units lie along the channel side.

9.3 Figures
-----------

The floorplan figures are listed in the following table. They come from the
floorplan reports of ``make lane-place`` (``RF_DEPTH`` = 12) and ``make
top-place`` (commit ``1fc7ec8``), and the net count from the placed top, as
recorded under runs/.

====================================================  ===========================
Figure                                                Value
====================================================  ===========================
Lane die (core) size (um)                             127.71 x 71.82
                                                      (125.55 x 69.66)
Lane aspect and starting utilization                  1.80, 0.540
Top die (core) size (um)                              329.24 x 157.68
                                                      (327.08 x 155.52)
Top die area (um2)                                    51,914
Top aspect and starting utilization                   2.09, 0.445
West and east strip width (um)                        62.86, 4.32
Central and middle channel width (um)                 11.88, 4.48
Busiest cut, west-east nets against channel tracks    849 against 570 (placed)
Lane M6 corridor depth (um)                           36
PLL halo (um)                                         5.0
====================================================  ===========================

The busiest cut exceeds the channel's own tracks, and the west-east nets
also cross over the lanes' M6 corridors. On commit ``1fc7ec8`` the global
route of the top ends without overflow (run record "PLL site and top
re-layout", section 3).

9.4 Planned size
----------------

The planned size of the top is its synthesized size. The first plan
estimated about 12,000 cells, and the top synthesis of variant m2, on the RTL
of commit 849c5bd, gives 22,642 standard cells besides the three SRAMs, the
four lanes and the PLL. The cell ceiling of each level is about twice its
planned size (45,000 cells at ``wme_top`` and 48,000 at ``wme_lane``), since a
synthesis setting alone can move a count by about half. The clock structure
of 7.1 changed ``u_clock_reset`` by a few cells after this run, and the
reductions at the end of this section bring the top synthesis of commit
f3782cf (``make top-synth``) to 21,445 cells. The breakdown by unit below is
that of the m2 run.

Synthesis flattens the top, so a flip-flop is assigned to its unit by its
instance name and every other cell by the registers and SRAMs it feeds. A
cell that feeds only ports or lane pins is counted with the unit that drives
it, and the 379 cells that feed several units are shared evenly among them.
The units are listed in the following table with the stored bits that their
function needs, as derived below. The flip-flop and cell columns are those of
the m2 run, made before the reductions at the end of this section.

=====================  =============================================  ===========  ==========  ======
Unit                   Function                                       Stored bits  Flip-flops  Cells
=====================  =============================================  ===========  ==========  ======
``u_egress``           beat places, channel register                  2,112        2,243       6,074
``u_carry_network``    four carry contexts, two carry columns         1,014        1,017       8,718
``u_aligner``          deskew, delay line control, block queue        872          872         3,964
``u_sequencer``        fetch, scoreboard, slots, credits, issue       627          700         2,968
``u_core_regs``        settings, operation list access                147          179         576
``u_axi_slave``        AXI4-Lite slave, one access at a time          90           90          293
``u_clock_reset``      lock and reset synchronizers, ``aclk`` enable  14           14          36
top level              handshake gates, port buffers                  0            0           13
Total                                                                 4,876        5,115       22,642
=====================  =============================================  ===========  ==========  ======

The egress buffer and the carry network hold 14,792 cells, more than the
whole first estimate. In that run the egress buffer kept its places in
flip-flops and read them through a 14-way multiplexer of 131 bits. The carry
network adds in seven 67-bit adders, three in each column and one for the
block sum, which the synthesis script builds as parallel-prefix (Kogge-Stone)
carry trees before mapping, and it selects one of four contexts with the last
result forwarded.

The egress buffer is sized by the credit round trip. An emit takes its credit
at the issue edge T - 1. Its beat loads the channel register at T + L + 2 and
the east port register at T + L + 3, and with ``out_ready`` high it leaves at
T + L + 4. The credit return register loads at that edge and the credit count
at T + L + 5, so the credit can be taken again at T + L + 6. A credit is thus
away for L + 7 cycles, 15 for an integrate, and an emit in every cycle needs
15 credits. The buffer therefore has 15 places of 131 bits (data, tag and
last), which are the 13 buffer entries, the skid register and the east port
register. With the channel register and 16 bits of pointers, count and flags
it needs 2,112 bits. In the m2 run the buffer still had a sixteenth place,
which held 131 flip-flops beyond that.

The carry network holds four contexts, each with a 64-bit sum, a 2-bit
non-finite code and a 32-bit previous sample, 392 bits in all. At T + 3 it
holds the base with its code (66 bits), the two column sums (65 bits each,
the sum of two 64-bit operands), the operands of lanes 0 and 2 (64 bits each)
and four 2-bit codes. At T + 4 it holds the four ``carry_in`` values with
their codes. The ``carry_in`` of lane i is the sum of the context's sum and i
operands, which needs 64, 65, 66 and 66 bits for lanes 0 to 3, against the 67
bits of the pin format. With 5 bits of operation fields at each edge from T
to T + 3 and the saturation pulse, the network needs 1,014 bits. The RTL
holds 1,025, synthesis merges the repeated sign bits of the column sums and
of the ``carry_in`` of lanes 0 and 2, and three sign copies remain in the
``carry_in`` registers of lanes 1 and 3.

A block reaches the head of the aligner's queue two edges after its acceptance
and can be taken at the third, so at one block per cycle three accepted blocks
are not yet taken. ``in_ready`` is decided one edge ahead, which needs a
fourth place, and the queue holds 4 blocks of 130 bits (data, first and last).
The ingress and stage registers hold 131 and 143 bits, the funnel shift keeps
three delayed samples of the previous beat (48 bits), and the skew decode, the
beat index, the block count and ``in_ready`` take 26 bits. The delay line
needs the delayed channel of the last 256 beats, 16,384 bits, since D is at
most 255. The two 256x128 SRAMs hold 65,536 bits, four times that, because
every word stores both channels and the two SRAMs have room for 512 beats.
Two SRAMs are needed, since each beat is written once and read once and the
macros are single-port. Stored as the delayed channel alone, the beats would
fit two of the 256x64 macros of the operation list (32,768 bits), and two
128x64 macros of the kit (``fakeram7_128x64``) would hold exactly the 16,384
bits. The 256x128 macros are kept, because the floorplan of 9.1 fixes the
macro set and places both of them.

The sequencer's fetch buffer holds four entries. A read of the operation list
reaches the buffer at the second edge after it is decided, and the decision
counts the entries before the cycle's issue, so four entries keep two ahead of
the head at one issue per cycle. After synthesis an entry holds the 64-bit
word, its pass-end flag and 17 bits decoded from the word. The scoreboard
holds a valid flag and a 7-bit key for each write-back edge up to T + 8 (72
bits) and its registered decision. The input slots hold a valid flag, the
first and last flags and an 8-bit block index each (44 bits), and the credit
count runs from 0 to 15 in 4 bits. In the m2 run the sequencer held 73
flip-flops beyond its 627 bits. They were the decoded bits of the fetch
entries (68), bits 59:56 of the word in the issue register (``CONSUME``,
``LAST`` and ``BLK``), which the lane leaves unconnected, and a fifth bit of
the credit count for a sixteenth credit.

The core registers of the m2 run repeat the held low word of an
operation-list write in the low half of the SRAM write data, which always
equals it when the SRAM is written, so 32 of their 179 flip-flops hold no
state of their own.

Three units have since been reduced to the state that their function needs.
The effect was measured by synthesizing each unit alone (Yosys 0.69,
``synth -flatten`` to generic cells). These counts differ by a few
flip-flops from the top synthesis, which merges registers across units. The
counts before and after the reduction are listed in the following table.

=================  ===================================================  ======  =====
Unit               Reduction                                            Before  After
=================  ===================================================  ======  =====
``u_egress``       15 places (13 buffer entries)                        2,247   2,116
``u_sequencer``    15 credits in 4 bits, no bits 59:56 at issue         692     683
``u_core_regs``    SRAM write data low half from the held low word      179     147
=================  ===================================================  ======  =====

The buffer pointers of the egress wrap after entry 12, since the entry count
is not a power of two. The top ties the lanes' ``uop_word[59:54]`` pins low,
since the lane reads neither bits 59:56 nor ``CTX``, which reaches the carry
network through the sequencer's ``carry_ctx`` register. That removes 24 of the 256 broadcast
nets from the central channel.
Without the issue register copy, ``LAST`` only feeds the decoded flag that
closes a record, so synthesis also drops it from the stored word of each
fetch entry, which accounts for 4 of the sequencer's 9 flip-flops. The held
low word cannot change between the acceptance of the high word and the SRAM
write, because no request is accepted in between.

The decoded bits of the fetch entries are kept, because the head and next
entries feed them straight into the scoreboard's hazard checks and the credit
test, and decoding the word there would put the opcode decode in series with
``advance``, which steers the entry shift, the next bank address and the
registered hazard decision.

10 Clock tree
=============

10.1 Structure
--------------

The clock root is the PLL output in the south-west corner, off centre from
all four lanes. The test multiplexer ``u_clock_reset.u_core_test_mux``
selects ``scan_clk`` in test mode, and its output, the root net, feeds the
lock synchronizer and two root clock gates of the same cell. Each tree leaves
the root through one of the gates, as listed in the following table. Their
placement is left to the placer.

=================================  ========  ====================================  ===============
Gate                               Clock     Enable                                Test enable
=================================  ========  ====================================  ===============
``u_clock_reset.u_root_gate``      ``clk``   lock stage 1                          ``test_mode``
``u_clock_reset.u_aclk_gate``      ``aclk``  lock stage 2 and not ``divider``      ``test_mode``
=================================  ========  ====================================  ===============

The ``divider`` register on ``clk`` takes the ``aclk`` gate's enable at every
edge, so once stage 2 has risen the enable is high for every other root edge.
The constraints define ``aclk`` at the ``aclk`` gate's output as a clock
generated from edges 1, 2 and 5 of ``clk``, and every ``aclk`` rise coincides
with a ``clk`` rise. In test mode both gates pass every ``scan_clk`` edge.
Both gates are ``ICGx4`` and the multiplexer is an ``AO22x2``. The flow sizes
them up from the wrappers' smallest cells before the tree is built, because
at the smallest size the root cells drove the first tree buffers with more
than the clock slew limit.

The ``clk`` tree feeds the top registers, the clock gates that synthesis
inferred, the three SRAMs, the four lane ``clk`` pins and the ``clk_out``
port buffer. The ``aclk`` tree feeds the AXI4-Lite slave, the AXI reset
registers and the ``aclk_out`` port buffer. Below the gates the two trees
share no cell, so the 5% derates of the constraints apply to the whole of
both trees on every path between the two clocks.

10.2 Top tree
-------------

Before the tree is built, the three SRAM clock pins and the two
forwarded-clock port buffers are taken off their clock nets. The PLL's
``CLK_OUT`` pin is declared a plain signal while the tree is built, since the
database takes a clock pin of a macro for an input and the tree builder stops
on a root net without a driver.

The tree builder then builds both trees from ``BUFx12`` cells with latency
balancing. It clusters at most 20 registers within 30 um on a leaf, and clock
gates and lane ``clk`` pins within 40 um. The lane ``clk`` pins are macro
sinks whose insertion delay the builder reads from the lane's Liberty view,
so the lane registers are balanced with the top registers. Tree wires are
estimated with the resistance of M5, and clock nets are routed on M2 to M7.

After the tree, the clock tree stage edits both trees in the order listed in
the following table.

====  =====================================================  ===================================
Step  Edit                                                   Target or bound
====  =====================================================  ===================================
1     Each held SRAM clock pin and port buffer gets a leaf   arrival of the registers around
      buffer of its own at the pin, a copy of the driver of  the pin
      the nearest ungated leaf
2     Registers on nets that also drive tree buffers move    clock slew at the register
      to the nearest leaf
3     A leaf whose registers spread wider than 20 um is cut  20 um a leaf
      in halves along its wider side, and each new part
      gets a copy of the leaf driver
4     Clock wires get a buffer every 40 um                   40 um
5     ``test_mode`` and ``scan_enable`` get buffer trees in  electrical slew limit
      one repair with their case analysis lifted
6     ``BUFx4`` cells go between the ``aclk`` gate and its   ``aclk`` mean register arrival at
      tree, one a round                                      most 10 ps before the ``clk`` mean,
                                                             error at 48 buffers
7     Registers of a leaf that land more than 30 ps before   30 ps, 8 rounds
      the median ``clk`` register arrival get a ``BUFx12``
      a round between leaf and pins, and the buffer of an
      earlier round becomes a ``BUFx2``
8     The ``aclk`` chain of step 6 is topped up              as step 6
9     The seven lock synchronizer stages are joined on one   latest ``aclk`` register arrival,
      leaf behind a chain of ``BUFx2``                       at most 32 buffers
====  =====================================================  ===================================

The ``aclk`` tree has far fewer sinks than the ``clk`` tree and would land
well ahead of it. The chain of steps 6 and 8 brings the two trees' mean
register arrivals together, so that paths between the two clocks see one
insertion delay. It is sized with placement parasitics and is not rebalanced
after global routing. The clock gates stay on their leaves in step 7. The
lock synchronizer runs on the root net ahead of the gates, and step 9 delays
it to the latest ``aclk`` register, since it feeds the AXI reset register on
the ``aclk`` tree.

The constraints are read again once the tree is built and again after step
9, so the port delays count from the mean register arrival. Setup and hold
are then repaired with both corners loaded. Hold between ``clk`` and
``aclk`` is left out of that repair, because a generated clock takes the slow
corner's source latency at the fast corner in such a session, and hold is
repaired again with each corner loaded alone. Hold is repaired in the
functional mode only.

The stage writes a figures report with the arrival and slew of each pin group
at the slow corner (``clk`` and ``aclk`` registers, lane ``clk`` pins, SRAM
clock pins, tree cells and port buffers), both mean register arrivals, the
setup and hold slack, the enable setup slack of both root gates and the
buffers of each step.

10.3 Lane tree
--------------

Each lane builds its own tree from its ``clk`` pin with the same register
cluster settings. The four bank clock pins are held off the tree and each
gets a leaf buffer of its own, registers on inner nets move to leaves, and
leaves wider than 20 um are split as at the top. The lane's port delays count
from the mean arrival at the lane registers.

10.4 Targets
------------

The targets of both trees are listed in the following table. The trees of
the present structure have not yet been measured, so no figure is given here.

====================================================  ======================================
Figure                                                Target
====================================================  ======================================
Clock slew at register clock pins, TT                 at most 60 ps
Clock arrival at port registers, every corner         within 53.3 ps (5% of the period) of
                                                      the clock's mean register arrival
``aclk`` against ``clk`` mean register arrival        at most 10 ps earlier after the clock
                                                      tree stage
====================================================  ======================================

11 Test
=======

Scan flip-flops replace the functional flip-flops after synthesis, and the
chains are stitched by location. Each lane has four chains and the top has
four, which gives 20 chains at the ``scan_in`` and ``scan_out`` ports. Lane i
uses bits ``4i+3 : 4i`` and the top bits 19:16. A lock-up latch is placed
where a chain crosses from one clock branch to another, and no chain ends on
the first stage of a synchronizer. The synchronizer flip-flops keep plain
flip-flops and are not on a chain. The ``aclk`` toggle register drives only a
gate enable, which test mode overrides, so it is on a chain. Clock
gates inferred by synthesis take ``scan_enable`` on their test pin, and the
root gate takes ``test_mode``.

Scan shift runs with ``test_mode`` = 1 and ``scan_enable`` = 1, and scan
capture with ``test_mode`` = 1 and ``scan_enable`` = 0, both on ``scan_clk``.
In test mode the test multiplexer puts ``scan_clk`` on the root and both
root gates are on, so ``scan_clk`` reaches the ``clk`` and ``aclk`` trees
through matched cells, the lock term is removed, and the resets
come straight from their pins. The PLL can then be held in reset. The scan
outputs are driven low in the RTL until the chains are stitched.

The chains are cut from the flip-flops of each clock domain sorted along a
Hilbert curve over the core, so each chain covers a compact region and
changes clock at most once. The top's lock-up latches (DLLx1) sit where chain
19 passes from ``clk`` to ``aclk`` and at the end of each of the top's
chains. An end latch whose output reaches a ``scan_out`` port is clocked
from the ungated register tree, by a leaf buffer of its own beside it, and
not through its last flip-flop's clock gate: in the scan modes
``test_mode`` opens every clock gate, so it sees the same edges, and in the
functional mode it passes the held output of its flip-flop. A lane's chains end on their last flip-flop, since the top passes
them straight to the ``scan_out`` pins, and a latch there would miss the
lane's functional output budget. SDFH has only a QN output, so a chain of
odd length delivers its input inverted. A bit shifted in at ``scan_in``
appears at ``scan_out`` after as many ``scan_clk`` cycles as the chain has
flip-flops.

The chain lengths of the first stitched runs are listed in the following
table.

=====  ==========  ====================  ===================  ========
Level  Ports       Flip-flops per chain  Lock-up latches      Chains
=====  ==========  ====================  ===================  ========
lane   0 to 3      537, 536, 536, 536    none                 4
top    16 to 19    1,276 to 1,275        5                    4
=====  ==========  ====================  ===================  ========

12 Design status
================

The RTL is frozen. From this point an RTL change needs a reason from a
report, a review finding or a failing test, and is recorded with that
reason in the run records. The last changes before the freeze were the
reset sequence of section 7.3 and the assertion on the rise of ``lock_ok``,
which is judged only while ``LOCK`` is high.
After the freeze the skid register of 6.4 was added in front of the east
port, because the path from ``out_ready`` to the egress buffer's clock gates
missed setup after the top's clock tree.
