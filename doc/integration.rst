.. ---------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip team
.. ---------------------------------------------------------------------------

==============================
Baalbek-WME Integration Notes
==============================

1 Design
========

Baalbek-WME is a hard block, ``wme_top``, that holds four instances of the
hardened lane partition ``wme_lane``, 19 SRAMs and its own PLL. Records enter
on the west edge and results leave on the east edge, both on the core clock.
Control is AXI4-Lite on the south edge at half the core clock. The neighbors
and the AXI4-Lite master are clocked from the block's forwarded clocks, since
the core clock exists only inside the block.

2 Forwarded clocks
==================

``clk_out`` forwards the core clock and ``aclk_out`` the AXI4-Lite clock.
Each is taken from its own root clock gate. They stop while the PLL is
unlocked and carry ``scan_clk`` in test mode. The first rising edge of
``aclk_out`` after lock falls on the second edge of ``clk_out``, and every
rising edge of ``aclk_out`` coincides with a rising edge of ``clk_out``.
``aclk_out`` passes every other ``clk`` pulse, so it is high for 0.533 ns and
low for 1.6 ns in each 2.133 ns period. The AXI4-Lite master samples and
launches on its rising edge only.

The port budgets are counted from the mean clock arrival at the port
registers. The arrival of each forwarded clock at its pin relative to that
mean is listed in the following table.

============  =========  ======================================  ======================================
Clock         Load (fF)  Arrival against port registers, slow    Arrival against port registers, fast
============  =========  ======================================  ======================================
``clk_out``   20         from the sign-off timing run            from the sign-off timing run
``aclk_out``  20         from the sign-off timing run            from the sign-off timing run
============  =========  ======================================  ======================================

3 Resets and lock
=================

``pll_lock`` low must also reset the ingress and egress neighbors and the
AXI4-Lite master. When lock is lost, all handshake outputs of the block
fall at once and both forwarded clocks stop, and a transfer in progress on
any interface is cut off. After lock returns, the block's handshake outputs
stay low until both of its domains have been reset.

The block's own resets are ``rst_n`` for the core domain, ``axi_rst_n`` for
the AXI domain and ``pll_reset`` for the PLL. Their minimum lengths are
given in Baalbek-WME Waveform Math Engine, section 7.3. A start-up sequence
that meets them is as follows.

#. Hold ``pll_reset`` high with ``pll_enable`` = 1 and ``pll_div`` = 6 for at
   least 4 reference cycles, with ``rst_n`` and ``axi_rst_n`` low.
#. Release ``pll_reset`` and wait for ``pll_lock``.
#. Hold ``rst_n`` low for at least 16 cycles of ``clk_out`` and
   ``axi_rst_n`` low for at least 8 cycles of ``aclk_out``, then release
   both.
#. Poll RSTAT until bit 0 reads 0, then write the program.

4 Port budgets
==============

Each interface is timed against its own clock from the mean clock arrival at
the block's port registers. The budgets, the driving cell and the load that
the constraints set for each port group are listed in the following table.
The budget is the maximum external delay on both inputs and outputs, and the
minimum external delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 22 12

   * - Ports
     - Clock
     - Budget (ps)
     - Driving cell
     - Load (fF)
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_ready``
     - ``clk``
     - 427
     - BUFx4_ASAP7_75t_R
     - 10
   * - ``out_valid``, ``out_data``, ``out_last``, ``out_tag``, ``out_ready``
     - ``clk``
     - 533
     - BUFx4_ASAP7_75t_R
     - 10
   * - ``s_axi_*``
     - ``aclk``
     - 960
     - BUFx4_ASAP7_75t_R
     - 10

The driving cell is set on all inputs and the load of 10 fF on all outputs,
with 20 fF on ``clk_out`` and ``aclk_out``. ``rst_n``, ``axi_rst_n``,
``pll_reset``, ``pll_enable`` and ``pll_div`` are asynchronous. Their wires
are bounded to one core clock period (1066.7 ps), and hold is not checked on
them. ``pll_lock`` is asynchronous to all clocks and is bounded the same way
from the PLL's ``LOCK`` pin. In the scan modes all data ports are timed on
``scan_clk`` with 3000 ps of external delay in both directions.

5 Lane partition budgets
========================

Every ``wme_lane`` port is registered at the lane boundary, so each path
across the boundary runs from one flip-flop to another. Of each such path,
the top takes 650 ps in both directions and the lane the rest of the 1066.7
ps period. The lane's constraints therefore set the values listed in the
following table on all data ports, counted from the mean clock arrival at
the lane registers.

==========================  ==========================
Setting                     Value
==========================  ==========================
Input delay                 650 ps maximum, 0 ps minimum
Output delay                650 ps maximum, 0 ps minimum
Driving cell                BUFx4_ASAP7_75t_R
Load                        10 fF
Clock uncertainty           35 ps setup, 8 ps hold
==========================  ==========================

The scan shift mode keeps the same split on ``scan_clk``, so paths across the
boundary see the same hold assumption.

6 PLL supply and bumps
======================

The PLL has its own supply and ground pins, ``VDDPLL`` and ``VSSPLL``. They
are fed from two bumps of their own above the PLL, by straps that are never
tied to the core grid. The PLL draws 3 mW, and its rail is held to a static
IR drop of 2%. The core grid is fed by VDD and VSS bumps in a checkerboard at
a pitch that the IR analysis sets. The bump map is listed in the following
table.

==========  ==========  ==========================================
Bump        Net         Position (um)
==========  ==========  ==========================================
PLL supply  ``VDDPLL``  from the power grid run
PLL ground  ``VSSPLL``  from the power grid run
Core        ``VDD``     pitch and origin from the power grid run
Core        ``VSS``     pitch and origin from the power grid run
==========  ==========  ==========================================

7 Hand-off views
================

The views handed to chip integration are listed in the following table. The
figures of any view that rests on the SRAM views are estimates, since the
SRAMs have a typical view only.

===========  ====================================================================
View         Contents
===========  ====================================================================
GDS          ``wme_top`` with the four lane instances merged
LEF          abstracts of ``wme_top``, ``wme_lane`` and ``wme_pll``
Liberty      ``wme_top`` and ``wme_lane`` at the slow and fast corners, and
             ``wme_pll`` at the slow, typical and fast corners
Netlist      Verilog of ``wme_top`` and ``wme_lane`` after scan insertion
SPEF         parasitics of ``wme_top`` and ``wme_lane`` at the slow and fast
             corners
SDC          ``wme_top`` in the functional, shift and capture modes, and
             ``wme_lane`` in the functional and shift modes
===========  ====================================================================
