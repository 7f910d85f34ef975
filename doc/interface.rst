.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, registers, lane boundary and PLL interface
.. ---------------------------------------------------------------------------

=========================
Baalbek-WME Interfaces
=========================

1 Top-level ports
=================

The ports of ``wme_top`` are listed in the following table, grouped by
interface. Every data port is registered next to its pin.

=====================  =====  =====  ======  ===============================================
Port                   Dir    Width  Edge    Function
=====================  =====  =====  ======  ===============================================
``in_valid``           in     1      west    ingress beat valid
``in_ready``           out    1      west    ingress beat accepted
``in_data``            in     128    west    four sample pairs, channel A in the low half
``in_last``            in     1      west    last beat of a record
``out_valid``          out    1      east    egress beat valid
``out_ready``          in     1      east    egress beat accepted
``out_data``           out    128    east    four FP32 results, lane i in bits 32i+31:32i
``out_last``           out    1      east    last beat of a record on this tag
``out_tag``            out    2      east    waveform tag
``s_axi_awvalid``      in     1      south   write address valid
``s_axi_awready``      out    1      south   write address ready
``s_axi_awaddr``       in     12     south   write byte address
``s_axi_wvalid``       in     1      south   write data valid
``s_axi_wready``       out    1      south   write data ready
``s_axi_wdata``        in     32     south   write data
``s_axi_wstrb``        in     4      south   write strobes, all ones or SLVERR
``s_axi_bvalid``       out    1      south   write response valid
``s_axi_bready``       in     1      south   write response ready
``s_axi_bresp``        out    2      south   OKAY (0) or SLVERR (2)
``s_axi_arvalid``      in     1      south   read address valid
``s_axi_arready``      out    1      south   read address ready
``s_axi_araddr``       in     12     south   read byte address
``s_axi_rvalid``       out    1      south   read data valid
``s_axi_rready``       in     1      south   read data ready
``s_axi_rdata``        out    32     south   read data, zero with SLVERR
``s_axi_rresp``        out    2      south   OKAY (0) or SLVERR (2)
``pll_ref_clk``        in     1      south   PLL reference clock, 156.25 MHz
``pll_reset``          in     1      south   PLL reset, active high
``pll_enable``         in     1      south   PLL enable
``pll_div``            in     6      south   PLL multiplier, 6 for 937.5 MHz
``pll_lock``           out    1      south   PLL lock flag, asynchronous
``rst_n``              in     1      south   core domain reset, active low
``axi_rst_n``          in     1      south   AXI domain reset, active low
``clk_out``            out    1      south   forwarded core clock
``aclk_out``           out    1      south   forwarded AXI clock
``scan_clk``           in     1      south   scan clock, 100 MHz
``test_mode``          in     1      south   bypasses the PLL, the lock term and the synchronizers
``scan_enable``        in     1      south   scan shift enable
``scan_in``            in     20     south   scan chain inputs, 4 for each lane and 4 at the top
``scan_out``           out    20     south   scan chain outputs
=====================  =====  =====  ======  ===============================================

2 Ingress and egress
====================

2.1 Ingress
-----------

A beat is transferred at a rising ``clk`` edge at which ``in_valid`` and
``in_ready`` are both high. The beat format is given in Baalbek-WME Waveform
Math Engine, section 2. ``in_valid`` need not stay high until the beat is
taken, and a beat offered while ``in_ready`` is low is not taken.

``out_last`` and ``out_tag`` read zero while ``out_valid`` is low, and
``out_data`` is then not defined. While the PLL is unlocked, and until the
core reset has acted after a relock, they keep the values that they held when
the clock stopped.

``in_ready`` is a register and does not depend on ``in_valid`` in the same
cycle. It falls when the blocks accepted and not yet taken by the sequencer
would fill the 4-block queue of the aligner, and it rises again at the edge
after a block is taken. A program that consumes one block per cycle keeps
``in_ready`` high. The first result of a beat can be offered at the east port 10
cycles after the edge of acceptance.

2.2 Egress
----------

A beat leaves at a rising ``clk`` edge at which ``out_valid`` and
``out_ready`` are both high. ``out_valid`` and the beat are registers. While
``out_valid`` is high and ``out_ready`` is low, the beat is held unchanged.
Beats leave in the issue order of their emitting micro-operations, with the
tags of several waveforms interleaved as the program emits them.
``out_last`` is set on the beat of an emit with ``LAST`` set whose block is
the last block of its record.

The egress buffer holds 13 beats behind a skid register and the east port
register. The sequencer issues an emit only while it holds a credit for a free
place, and no beat is dropped. ``out_ready`` may stay low for any time, and
issue stalls when the 15 credits are taken.

3 AXI4-Lite slave
=================

The slave runs on ``aclk``, which ``aclk_out`` forwards. ``aclk`` passes every
other ``clk`` pulse, so it is high for half a ``clk`` period, and the master
uses its rising edge only. The slave takes one access
at a time and answers it before it takes the next. A write is taken only when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and ``s_axi_awready``
and ``s_axi_wready`` then rise together for one cycle. ``s_axi_arready`` also
rises for one cycle. A ready output rises at the ``aclk`` edge after the slave
has seen the valid inputs while idle, and the address handshake takes place
at the next edge.

The response follows the address handshake by the number of ``aclk`` edges
listed in the following table, counted to the edge at which
``s_axi_bvalid`` or ``s_axi_rvalid`` rises.

========================================================  =====
Access                                                    Edges
========================================================  =====
ID, RSTAT, and SLVERR from the slave's own decode         1
Core-domain registers and operation-list low words        3
Operation-list reads and high-word writes                 4
Operation-list accesses refused while RUN or BUSY is set  3
========================================================  =====

These latencies hold in the functional mode.

The slave answers with SLVERR in its own decode for a strobe other than all
ones, an unlisted address, a write to ID or RSTAT, and a core-domain address
while the core domain is in reset. The response is held until
``s_axi_bready`` or ``s_axi_rready`` is high. The ready outputs for the next
access can rise at the first edge after the response handshake. The
responses are OKAY (0) and SLVERR (2), and ``s_axi_rdata`` is zero with
SLVERR.

4 Registers
===========

4.1 Register map
----------------

The registers are listed in the following table. Every register is 32 bits
wide and is accessed at its word address. Accesses to any other address,
including an address whose bits 1:0 are not zero, complete with SLVERR.

==============  ==========  ======  ======  ===========
Address         Name        Domain  Access  Reset value
==============  ==========  ======  ======  ===========
0x000           ID          AXI     RO      0x574D4501
0x004           RSTAT       AXI     RO      see 4.2
0x010           CTRL        core    RW      0x00000000
0x014           STATUS      core    RO/W1C  0x00000000
0x018           PROG        core    RW      0x00000000
0x01C           SKEW        core    RW      0x00000000
0x020           SEGLEN      core    RW      0x00000000
0x800 to 0xFFC  OPLIST      core    RW      not reset
==============  ==========  ======  ======  ===========

4.2 Fields
----------

The fields are listed in the following table. Bits that are not listed read
as zero, and writes to them are ignored.

========  =====  ==========  ======  =====  ===============================================
Register  Bits   Field       Access  Reset  Function
========  =====  ==========  ======  =====  ===============================================
ID        31:0   ID          RO      fixed  identifier 0x574D4501
RSTAT     0      CORE_RESET  RO      live   1 while the core domain is in reset
CTRL      0      RUN         RW      0      starts and stops the sequencer
STATUS    0      BUSY        RO      0      a pass, an issue or an egress credit is pending
STATUS    1      SAT         W1C     0      sticky, set by any integrator saturation
PROG      7:0    START       RW      0      first operation-list entry of the program
PROG      15:8   END         RW      0      last operation-list entry of the program
SKEW      10:0   SKEW        RW      0      signed skew d in samples, -1023 to +1023
SEGLEN    7:0    SEGLEN      RW      0      segment length in blocks, 0 means 256
========  =====  ==========  ======  =====  ===============================================

Entry n of the operation list has its bits 31:0 at address ``0x800 + 8n`` and
its bits 63:32 at ``0x804 + 8n``. The entry format is given in Baalbek-WME
Waveform Math Engine, section 3.2. ``SKEW`` reads back as its 11 bits with
zeros above, without sign extension.

4.3 Access rules
----------------

The core-domain registers and the operation list are read and written at a
``clk`` edge, and RUN and BUSY are taken at the edge at which the access
arrives in the core domain. The rules are as follows.

* Writes to PROG, SKEW, SEGLEN and OPLIST while RUN or BUSY is set complete
  with SLVERR and have no effect, and so do reads of OPLIST. Reads of PROG,
  SKEW and SEGLEN are answered at any time.
* Writes to CTRL and STATUS are taken at any time.
* A write with a strobe other than all ones completes with SLVERR and has no
  effect, at any address.
* A write of -1024 to SKEW completes with SLVERR and has no effect.
* A write of an operation-list low word is held, and the next write of a high
  word writes both halves to its own entry, whatever entry the low word was
  written for. A second low-word write replaces the held word. The held word
  is not reset.
* Writing 1 to STATUS bit 1 clears SAT. A saturation in the same cycle as the
  clear leaves SAT set.
* The operation list keeps its contents over all resets, and its contents
  after power-up are not defined.

Setting RUN starts a pass at ``START``. Clearing RUN stops issue at the end of
the current pass, and a pass that has not yet consumed a block and waits for
one is dropped at once. The behavior of RUN and BUSY is given in Baalbek-WME
Waveform Math Engine, section 3.8. BUSY falls at most 12 cycles after the last
issue, or 2 cycles after the last beat leaves the east port, whichever is
later. STATUS.SAT is final once BUSY has fallen.

5 Resets and loss of lock
=========================

The port behavior in each reset is listed in the following table. Edges are
counted in the domain's own clock from the first edge that samples the pin,
as in Baalbek-WME Waveform Math Engine, section 7.3. The domain's reset is
asserted at edge 3, and its registers take their reset values at edge 4.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Ports
   * - ``rst_n`` asserted
     - ``in_ready`` and ``out_valid`` are low from edge 4. Beats accepted at
       or before edge 4 and beats in the egress buffer are lost, and the
       buffer is cleared. Core-domain addresses answer SLVERR from edge 3,
       and ID and RSTAT answer. RSTAT bit 0 reads 1.
   * - ``rst_n`` released
     - The core domain runs from the edge after its reset is released.
       ``in_ready`` stays low for one cycle and then rises. ``out_valid`` is
       low. Every core-domain register holds its reset value, RUN is clear,
       and core-domain accesses are answered normally.
   * - ``axi_rst_n`` asserted
     - Every AXI4-Lite ready and valid output is low from edge 4, and nothing
       is accepted. An access in flight gets no response, and its effect in
       the core may already have taken place. The core keeps running its
       program.
   * - ``axi_rst_n`` released
     - The ready outputs are low in the first ``aclk`` cycle. An access
       offered in that cycle sees its ready output rise at the next edge.
       After the reset, a write is taken first when a read and a write both
       wait.
   * - Loss of lock, or ``pll_reset``
     - ``pll_lock`` falls with the PLL's ``LOCK``. All seven handshake
       outputs (``in_ready``, ``out_valid``, ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
       ``s_axi_rvalid``) fall at once, and ``clk_out`` and ``aclk_out`` stop.
       The neighbors and the AXI4-Lite master must treat this as a reset.
   * - Lock regained
     - Both domains take a reset edge, and the handshake outputs stay low
       until the seventh root clock edge after ``LOCK`` rises (Baalbek-WME
       Waveform Math Engine, section 7.4). The core and AXI domains then
       behave as after their own resets.
   * - ``test_mode`` = 1
     - The resets act directly from the pins at each ``scan_clk`` edge, and
       the lock term is removed from the handshake outputs.

6 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI4-Lite access to PROG, SKEW, SEGLEN or OPLIST against the
       sequencer's fetch
     - While RUN or BUSY is set the access completes with SLVERR and has no
       effect. Otherwise the fetch is stopped, and the two cannot meet in the
       operation-list SRAM.
   * - AXI4-Lite read and write waiting together
     - The slave alternates, and takes the kind that it did not take last.
       The first choice after the AXI reset is the write.
   * - AXI4-Lite read after a write of the same register
     - Accesses are served one at a time in the order taken, and a core
       register is written before its response. The read returns the
       written value.
   * - CTRL write clearing RUN during a pass
     - Issue stops at the end of the current pass. A write setting RUN
       again before that end lets the next pass follow without a gap.
   * - STATUS write clearing SAT against a saturation
     - SAT stays set.
   * - Operation-list low-word writes for two entries
     - The second low word replaces the first, and the next high-word write
       uses it.
   * - Bank read against a write-back to the same bank
     - The scoreboard stalls the reading micro-operation until the write has
       landed in the SRAM, at T + L + 2 of the writer.
   * - Micro-operation that reads and writes one bank word
     - It reads the old value.
   * - Register read against a pending write-back
     - Issue stalls a reader issued less than L cycles after the writer. A
       reader issued exactly L cycles after the writer takes the new value by
       forwarding into its operand register at T + L + 1 of the writer.
   * - Two write-backs in one cycle, or two writes to one register, one bank
       or the egress out of order
     - The later micro-operation stalls at issue, so each cycle has at most
       one write-back and writes to one destination land in issue order.
   * - Emit against egress back-pressure
     - The sequencer holds one credit for each free place. Issue of an emit
       stalls while no credit is held, no beat is lost, and beats keep their
       issue order.
   * - Consume against an empty block queue
     - Issue stalls until a block arrives, unless the record has ended in
       the current pass, in which case the micro-operation is squashed.
   * - Ingress beat against a full block queue
     - ``in_ready`` is low, and the beat waits at the port.
   * - Sample pair and the micro-operation that reads its slot, in one cycle
     - The micro-operation reads the new pair.
   * - Carry operations on one context in consecutive cycles
     - The network forwards the first result to the second, and accepts one
       carry operation per cycle.
   * - SKEW write while beats are in the aligner
     - The new skew applies at once to the beats in flight. SKEW must be
       written only between records with the aligner empty.
   * - SEGLEN write between two passes of one record
     - The block index continues from its value. Where it is at or above the
       new segment length, it counts on to 255 before it wraps.
   * - AXI4-Lite access during the AXI reset
     - No handshake output is high, and nothing is accepted.
   * - AXI4-Lite access during a core reset
     - Core-domain addresses answer SLVERR, and ID and RSTAT answer normally.
   * - AXI4-Lite access that meets the start of a core reset
     - Where the slave sees the reset before the core's acknowledge, the
       access completes with SLVERR, even if its operation-list write has
       already landed. Where the acknowledge comes first, the access
       completes with OKAY and the register that it wrote is then cleared by
       the reset. The SLVERR comes 1 to the access's own number of edges
       (section 3) after the address handshake.
   * - Ingress during a core reset
     - ``in_ready`` is low.
   * - Egress during a core reset
     - ``out_valid`` is low, and the buffer is cleared.
   * - Any transfer at loss of lock
     - All handshake outputs fall at once, so no transfer completes after
       ``LOCK`` falls.

7 Lane boundary
===============

Every ``wme_lane`` input and output is registered at the lane boundary. The
lane ports are listed in the following table. Times are lane clock edges,
counted from the edge T at which a micro-operation enters the lane input
register, as in Baalbek-WME Waveform Math Engine, section 3.5.

=====================  =====  =====  ===========================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===========================================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset, active low, registered at the boundary
``scan_enable``        in     1      scan shift enable
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs, tied low until scan insertion
``sample_valid``       in     1      a consumed block's pair, at T with its micro-operation
``sample_slot``        in     2      input slot that the pair is written to
``sample_a``           in     16     channel A sample
``sample_b``           in     16     channel B sample
``uop_valid``          in     1      micro-operation valid, at T
``uop_word``           in     64     operation list entry as issued, bits 59:54 tied low
``uop_addr``           in     8      resolved bank word address of the micro-operation
``uop_last``           in     1      the emitted beat closes its record
``uop_rd_en``          in     1      early bank read, at T - 1
``uop_rd_bank``        in     2      bank of the early read
``uop_rd_addr``        in     8      word address of the early read
``result_valid``       out    1      emitted result, registered at write-back T + L
``result_data``        out    32     FP32 result
``result_tag``         out    2      waveform tag
``result_last``        out    1      closes its record
``carry_out``          out    64     integrate F(i), or derivative operand in bits 31:0, at T + 2
``carry_out_code``     out    2      non-finite code of the operand: 0 none, 1 +inf, 2 -inf, 3 NaN
``carry_in``           in     67     integrate prefix sum, or previous sample in bits 31:0, at T + 5
``carry_in_code``      in     2      combined non-finite code of the context and lower lanes
``status_sat``         out    1      a saturation in this lane's integrate, one cycle per event
=====================  =====  =====  ===========================================================

The ``CONSUME``, ``LAST``, ``BLK`` and ``CTX`` fields (bits 59:54) are not
carried to the lanes, and the top level ties these ``uop_word`` bits low. The
lane also ignores the ``REL`` and ``OFFSET`` fields. The sequencer sends the
resolved bank word address on ``uop_addr`` and the record-closing flag on
``uop_last``, and drops squashed micro-operations. The lane's SRAM banks read
``uop_rd_addr`` at edge T, and the read data enters the operand register at
T + 1 with the other operands.

8 PLL macro
===========

``wme_pll`` is a 40 x 30 um hard macro, 40 um wide and 30 um tall, with its
pins on its 40 um north edge. Its pins are listed in the following table.

===========  =====  =====  ==================================================================
Pin          Dir    Width  Function
===========  =====  =====  ==================================================================
``REF_CLK``  in     1      reference clock
``RESET``    in     1      active high; DIV and ENABLE may change only while it is asserted
``ENABLE``   in     1      enables the oscillator
``DIV``      in     6      feedback divider, output frequency is DIV times the reference
``CLK_OUT``  out    1      output clock, low while in reset or disabled
``LOCK``     out    1      lock flag, asynchronous, low while in reset or disabled
``VDDPLL``   inout  1      PLL supply, on its own bumps
``VSSPLL``   inout  1      PLL ground, on its own bumps
===========  =====  =====  ==================================================================

After RESET is released with ENABLE set, CLK_OUT runs at DIV times the
reference frequency, in phase with the reference, and LOCK rises 32 reference
cycles later. RESET or a low ENABLE stops CLK_OUT low and drops LOCK at once.
RESET must be held for at least 4 reference cycles, and ``pll_div`` and
``pll_enable`` may change only while it is asserted. A DIV of 6 gives 937.5
MHz from the 156.25 MHz reference.

The simulation model drops LOCK and stops CLK_OUT when the reference stops
for more than two reference periods. When the reference returns, the model
measures its period again. CLK_OUT restarts at the second reference edge,
and LOCK rises 32 reference cycles later.
