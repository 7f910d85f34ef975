.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, lane boundary and PLL interface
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

2 Lane boundary
===============

Every ``wme_lane`` input and output is registered at the lane boundary. The
lane ports are listed in the following table. Times are lane clock edges,
counted from the edge T at which a micro-operation enters the lane input
register, as in the specification's issue rules.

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
``uop_word``           in     64     operation list entry as issued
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

The lane ignores the ``CONSUME``, ``LAST``, ``BLK``, ``CTX``, ``REL`` and
``OFFSET`` fields of ``uop_word``. The sequencer sends the resolved bank word
address on ``uop_addr`` and the record-closing flag on ``uop_last``, and drops
squashed micro-operations. The lane's SRAM banks read ``uop_rd_addr`` at edge
T, and the read data enters the operand register at T + 1 with the other
operands.

3 PLL macro
===========

``wme_pll`` is a 40 x 30 um hard macro with its pins on the north edge. Its
pins are listed in the following table.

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
reference frequency and LOCK rises 32 reference cycles later. RESET or a low
ENABLE stops CLK_OUT low and drops LOCK at once.
