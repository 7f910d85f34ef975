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
on the west edge and results leave on the east edge, both on the core clock
``clk`` at 937.5 MHz. Control is AXI4-Lite on the south edge on ``aclk``, at
half the core clock. The neighbors and the AXI4-Lite master are clocked from
the block's forwarded clocks, since the core clock exists only inside the
block.

The PLL output passes a test multiplexer and then two matched root clock
gates, one for ``clk`` and one for ``aclk``. The ``aclk`` gate passes every
other root edge. In test mode the multiplexer selects ``scan_clk`` and both
gates are forced open (Baalbek-WME Waveform Math Engine, sections 7.1 and
10.1).

Every figure in these notes names its run. Unless a figure names another
run, it comes from the release run of release 1.1: ``make signoff`` of
commit ``5d527bd`` on a fresh clone with an empty build folder, its
sign-off, scan, four-state, flat timing, layout-check and hand-off steps,
and the sessions run on its databases and hand-off views afterwards (run
record "Release 1.1"). The top has since been laid out again with the
40 x 30 um PLL and the mended RTL, but is not signed off on them; sections
2 and 6 give the floorplan of that layout (commit ``1fc7ec8``), and the
other figures remain those of release 1.1. Timing figures rest on the kit's typical-only SRAM
model, and power and IR figures on the macros' own power figures, so all of
them are estimates.

2 Pins
======

Every signal pin lies on the die edge. The pins of a group are spread evenly
over a segment of their edge, from south or west in the order of the table
with names under one pattern in name order and buses in bit order, on the
routing tracks of their layer, and each pin is four wire widths deep. The
segments are listed in the following table (Baalbek-WME Waveform Math
Engine, section 9.3), with the centres of each segment's first and last
pins in the placed database of commit ``1fc7ec8``, on its die of 329.24 x
157.68 um, whose top is not signed off (run record "PLL site and top
re-layout").

.. list-table::
   :header-rows: 1
   :widths: 8 7 45 7 33

   * - Edge
     - Layer
     - Ports
     - Pins
     - Segment (um)
   * - west
     - M4
     - ``in_data``, ``in_last``, ``in_ready``, ``in_valid``
     - 131
     - y = 37.6 to 155.6, above the PLL's halo
   * - east
     - M4
     - ``out_data``, ``out_last``, ``out_ready``, ``out_tag``, ``out_valid``
     - 133
     - y = 2.1 to 155.5
   * - south
     - M5
     - ``pll_*``, ``rst_n``, ``axi_rst_n``, ``clk_out``, ``aclk_out``,
       ``test_mode``, ``scan_clk``, ``scan_enable``
     - 17
     - x = 46.2 to 50.9, east of the PLL's halo
   * - south
     - M5
     - ``s_axi_*``
     - 106
     - x = 51.2 to 62.8, west of the lane cluster
   * - south
     - M5
     - ``scan_in``, ``scan_out``
     - 40
     - x = 191.7 to 196.0, under the middle channel

The supply connections are bumps on M9 (section 7). The top routes signals
on M2 to M7, and M8 and M9 carry power. The layout check ``pin_sides``, which
requires every signal pin on its edge, passed in the release run (427
signal pins, none misplaced).

3 Port budgets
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
   * - ``clk_out``, ``aclk_out``
     - generated
     - none, clock sources
     - -
     - 20

``rst_n``, ``axi_rst_n``, ``pll_reset``, ``pll_enable`` and ``pll_div`` are
asynchronous. Their wires are bounded to one core clock period (1066.7 ps),
and hold is not checked on them. ``pll_lock`` is asynchronous to all clocks
and is bounded the same way from the PLL's ``LOCK`` pin. In the scan modes
every data port is timed on ``scan_clk`` with 3000 ps of external delay in
both directions.

4 Forwarded clocks
==================

``clk_out`` forwards ``clk`` and ``aclk_out`` forwards ``aclk``. Each port
buffer hangs on a leaf buffer of its own, a copy of the nearest leaf driver of
its tree, so that it sees the arrival of the registers near it. Both clocks
stop while the PLL is unlocked and carry ``scan_clk`` in test mode. The first
rising edge of ``aclk_out`` after lock falls on the second edge of
``clk_out``, and every rising edge of ``aclk_out`` coincides with a rising
edge of ``clk_out``. ``aclk_out`` is high for 0.533 ns and low for 1.6 ns in
each 2.133 ns period, and the AXI4-Lite master samples and launches on its
rising edge only. When lock is lost, ``aclk_out`` can pass one edge more than
``clk_out`` (Baalbek-WME Waveform Math Engine, section 7.4).

The port budgets of section 3 count from the mean clock arrival at the port
registers. A forwarded clock that arrives later than that mean delays a
neighbor's launch by the difference, which comes off the budget of the
block's inputs and adds to their hold margin, and it acts the other way on
the block's outputs. The arrivals are listed in the following table from
``scripts/forwarded_clocks.tcl``, an OpenSTA session on the release run's
hand-off views (the top's netlist and SPEF, the lane, PLL and SRAM views)
with the functional constraints, one session a corner: the clock arrival at
the port buffer's output, the mean register arrival of the clock that it
forwards, and the worst input setup slack and output hold slack of the port
group that the clock serves, each less the lag.

==========  ======  ===========  ===========  =======  =====================  ==================
Clock       Corner  Port (ps)    Mean (ps)    Later    Group slack (ps)       Slack left (ps)
==========  ======  ===========  ===========  =======  =====================  ==================
clk_out     SS      635.6        617.4        18.2     in setup +84.2         +66.0
                                                       out hold +95.3         +77.1
clk_out     FF      367.8        358.4        9.4      in setup +337.5        +328.1
                                                       out hold +46.9         +37.6
aclk_out    SS      696.3        589.7        106.6    in setup +836.7        +730.1
                                                       out hold +127.8        +21.2
aclk_out    FF      378.2        321.1        57.1     in setup +990.1        +933.0
                                                       out hold +62.3         +5.2
==========  ======  ===========  ===========  =======  =====================  ==================

The ``in`` and ``out`` groups of ``clk_out`` are the ingress and egress
ports (worst of ``in_valid``, ``in_data`` and ``in_last``, and of
``out_valid``, ``out_data``, ``out_last`` and ``out_tag``), and those of
``aclk_out`` the AXI4-Lite ports. Every group keeps a positive slack with
the forwarded clocks' lag, so finding R8 is met: the least slack left is +66.0 ps on input
setup (``in_valid``, ``clk_out`` at SS) and +5.2 ps on output hold
(``s_axi_rdata[29]``, ``aclk_out`` at FF). These are estimates, since the top's SRAMs have typical views only.

5 Resets and lock
=================

The block's own resets are ``rst_n`` for the core domain, ``axi_rst_n`` for
the AXI domain and ``pll_reset`` for the PLL. Each pin reset passes a
two-stage synchronizer in its own domain for assertion and release. Their
minimum lengths are listed in the following table (Baalbek-WME Waveform Math
Engine, section 7.3).

==============  ======  =====================================
Reset           Active  Minimum asserted length
==============  ======  =====================================
``rst_n``       low     16 ``clk`` cycles with the PLL locked
``axi_rst_n``   low     8 ``aclk`` cycles with the PLL locked
``pll_reset``   high    4 reference clock cycles
==============  ======  =====================================

``pll_lock`` low must also reset the ingress and egress neighbors and the
AXI4-Lite master. When lock is lost, all handshake outputs of the block fall
at once and both forwarded clocks stop, and a transfer in progress on any
interface is cut off. After lock returns, the handshake outputs stay low
until both domains have been reset. In test mode the resets come straight
from their pins, past the synchronizers and the lock term.

A start-up sequence that meets the minimum lengths is as follows.

#. Hold ``pll_reset`` high with ``pll_enable`` = 1 and ``pll_div`` = 6 for at
   least 4 reference cycles, with ``rst_n`` and ``axi_rst_n`` low.
#. Release ``pll_reset`` and wait for ``pll_lock``.
#. Hold ``rst_n`` low for at least 16 cycles of ``clk_out`` and
   ``axi_rst_n`` low for at least 8 cycles of ``aclk_out``, then release
   both.
#. Poll RSTAT until bit 0 reads 0, then write the program.

6 PLL
=====

``wme_pll`` is a 40 x 30 um hard macro, 40 um wide and 30 um tall, with its
signal pins on its 40 um north edge on M5. It stands in the south-west
corner against the south edge, with its lower-left corner at (1.10, 1.08) um in R0, and with its reference pin close
to the ``pll_ref_clk`` pin. A halo of 5 um around it, rounded up to a row
boundary on its north side, is kept free of cells, and the top has
obstructions on M1 to M5 over the macro. The PLL has its own supply and ground
pins, ``VDDPLL`` and ``VSSPLL``, fed from two bumps of their own above the PLL
by a grid that never meets the core grid. The PLL draws 3 mW, and its rails
are held to a static IR drop of 2%.

East of the PLL's halo, the operation-list SRAM stands where the halo ends,
at x = 46.12 um, and the lanes start at x = 63.94 um. With this macro the
west strip is 62.86 um wide and the die 329.24 x 157.68 um (51,914 um2,
within its limit of 51,950 um2), and the top starts at 44.5% utilization
against its 54% target, a miss that stands open, since the strip is set by
the PLL and the three SRAMs rather than by the top's cells (floorplan report
of commit ``1fc7ec8``).

The constraints on the PLL pins are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Pin
     - Port
     - Constraint
   * - ``REF_CLK``
     - ``pll_ref_clk``
     - clock ``ref_clk``, 6.4 ns (156.25 MHz), 35 ps setup and 8 ps hold
       uncertainty
   * - ``CLK_OUT``
     - none
     - clock ``clk``, 1066.7 ps, 35 ps setup uncertainty, which includes 15
       ps of period jitter, and 8 ps hold uncertainty
   * - ``RESET``
     - ``pll_reset``
     - input delay 0 on ``ref_clk``, at most 1066.7 ps of wire without clock
       latency, no hold check; held at least 4 reference cycles
   * - ``DIV``
     - ``pll_div``
     - as ``RESET``; changes only while ``RESET`` is asserted, 6 for 937.5
       MHz
   * - ``ENABLE``
     - ``pll_enable``
     - as ``DIV``
   * - ``LOCK``
     - ``pll_lock``, and the lock synchronizer's clear pins
     - asynchronous, paths from ``LOCK`` at most 1066.7 ps without clock
       latency, no hold or removal check; rises 32 reference cycles after
       ``RESET`` is released

The layout check ``pll_keep_out`` requires no instance within 5 um of the
PLL, no wire, via or supply shape of another net on M1 to M5 over it, and
``VDDPLL`` and ``VSSPLL`` on their own nets and bumps within the PLL's area.
It passed in the release run: no instance in the halo, no shape of another
net on M1 to M5 over the PLL, one ``VDDPLL`` and one ``VSSPLL`` bump.

7 Power grid and bumps
======================

The core grid (``VDD``, ``VSS``) and the PLL grid (``VDDPLL``, ``VSSPLL``)
are separate voltage domains, and the core grid stops at the PLL's edge. The
straps of the core grid are listed in the following table.

=======  ==========  ==========  ===============================================
Layer    Width (um)  Pitch (um)  Use
=======  ==========  ==========  ===============================================
M1, M2   0.018       0.54        rails along the cell rows
M5       0.12        5.4         strips and channels, and the SRAMs' M4 rails
M6       0.288       5.4         strips and channels
M7       0.544       5.4         whole die, reaches the lanes' M6 supply pins
M8       1.6         17.5        whole die
M9       1.6         17.5        whole die, carries the bumps
=======  ==========  ==========  ===============================================

The PLL grid has M7, M8 and M9 straps of the same widths and pitches over
the macro, which meet its M6 supply pins. The bumps are pads on the M9
straps of their net, listed in the following table for a bump pitch p.

==========  ==========  ==================================================  ========
Bump        Net         Position (um)                                       Pad (um)
==========  ==========  ==================================================  ========
Core        ``VDD``     x = p/2 + k p, y = j p, on the nearest VDD strap    16 long
Core        ``VSS``     x = k p, y = p/2 + j p, on the nearest VSS strap    16 long
Lane        ``VDD``     on the VDD strap nearest each lane's centre, in     16 long
                        the VDD row nearest it, where the row has no pad
                        on that strap
PLL supply  ``VDDPLL``  10 west of the PLL's centre, 13 above its south     8 long
                        edge
PLL ground  ``VSSPLL``  10 east of the PLL's centre, 13 above its south     8 long
                        edge
==========  ==========  ==================================================  ========

Core bumps are left out over the PLL and within half a pitch of it. The
pitch p is 30 um, and the VSS rows start at the west edge (k from 0). The
static drop analysis of the top takes each lane's current in at the supply
node nearest the lane's centre; the core VDD pads lie over the west lanes'
centres, and a lane VDD bump puts one over each east lane's centre strap,
8 um from the centre. The
static IR drop of each rail is listed in the following table from
``make signoff`` of ``9f01e81``, with the 40 x 30 um PLL and the lane VDD
bumps: the sign-off IR check of each level, and the layout check
``ir_drop``, which adds the two levels' drops. Of the 3% allowed over both
levels, the lane takes 1% and the top 2%.

==========  ==============  ==========  ============================  ==========================================
Rail        Level           Limit       Result                        Step of ``make signoff`` of ``9f01e81``
==========  ==============  ==========  ============================  ==========================================
``VDD``     top             2%          1.76% (12.3 mV)               sign-off of the top, ``ir``
``VSS``     top             2%          1.44%                         layout check ``ir_drop``
``VDDPLL``  top             2% at 3 mW  1.62%                         same
``VSSPLL``  top             2% at 3 mW  1.28%                         same
``VDD``     lane            1%          0.66%                         same
``VSS``     lane            1%          0.92%                         same
``VDD``     lane and top    3%          2.41%                         same
``VSS``     lane and top    3%          2.35%                         same
==========  ==============  ==========  ============================  ==========================================

The top's sign-off in that run gives 125.0 mW at TT on the workload, of
which each lane counts with the 23.8 mW of its own run.

8 Lane partition budgets
========================

Every ``wme_lane`` port is registered at the lane boundary, so each path
across the boundary runs from one flip-flop to another. The lane's
constraints give each port group an external delay, the part of that path
that lies in the top, counted from the lane's own reference register (the
register nearest the mean clock arrival inside the lane). The settings
common to all groups are listed in the following table.

==========================  ============================
Setting                     Value
==========================  ============================
Driving cell                BUFx4_ASAP7_75t_R
Load                        10 fF
Clock uncertainty           35 ps setup, 8 ps hold
==========================  ============================

The budget of each group is derived from the routed top of commit f3782cf,
variant ``base``, timed with the lane views of variant ``base_eco`` in the
functional mode at SS and FF, and for the scan group in the shift mode as
well (run record "Flat timing", section 6). The worse corner's figure is
given 25 ps of margin on the maximum and 10 ps on the minimum. The lane's
sign-off requires a maximum of at least 650 ps and a minimum of at most 0
ps, so a group whose figure falls inside these bounds keeps the bound. The
budgets are listed in the following table, in ps. Like every timing figure
in these notes, they are estimates, since the top's SRAMs and the lane's
banks have typical views only.

.. list-table::
   :header-rows: 1
   :widths: 15 37 6 14 14 14

   * - Group
     - Ports
     - Dir
     - Needed, max and min
     - Budget, max
     - Budget, min
   * - Samples
     - ``sample_valid``, ``sample_slot``, ``sample_a``, ``sample_b``
     - in
     - 576.5 and 29.8
     - 650
     - 0
   * - Micro-operations
     - ``uop_valid``, ``uop_word``, ``uop_addr``, ``uop_last``
     - in
     - 651.9 and 66.5
     - 680
     - 0
   * - Early bank read
     - ``uop_rd_en``, ``uop_rd_bank``, ``uop_rd_addr``
     - in
     - 847.9 and 48.7
     - 875
     - 0
   * - Carry in
     - ``carry_in``, ``carry_in_code``
     - in
     - 418.7 and -9.3
     - 650
     - -20
   * - Reset
     - ``rst_n``
     - in
     - 655.3 and 158.1
     - 685
     - 0
   * - Results
     - ``result_valid``, ``result_data``, ``result_tag``, ``result_last``
     - out
     - 238.6 and -103.7
     - 650
     - -115
   * - Carry out
     - ``carry_out``, ``carry_out_code``
     - out
     - 820.4 and -61.6
     - 850
     - -75
   * - Status
     - ``status_sat``
     - out
     - 469.0 and -16.1
     - 650
     - -30
   * - Scan
     - ``scan_in``, ``scan_out``
     - in, out
     - 418.0 and -20.8 in, 388.8 and -16.0 out
     - 650
     - -35 in, -30 out

``scan_enable`` is held constant in both lane modes and keeps 650 ps and
0 ps. The shift mode uses the same budgets on ``scan_clk``. The budgets are
set so that a lane that meets them and a top that meets its own sign-off
also meet every flop-to-flop path across the boundary of the routed top of
commit f3782cf. The lane's output load in the top (up to 30 fF) and the
slew that the top delivers to its inputs (up to 669 ps at SS on that top)
are folded into the figures. The derivation has not been repeated on the
top of the release run, so the budgets above are those of commit f3782cf.

In the release run the lane is built and signed off with the uniform split
of 650 ps and 0 ps in its constraints, and flat timing of the two levels
meets every path across the boundary: the worst reads +9.7 ps for setup at
SS, from lane 0's ``carry_out[0]`` to the west carry network, and +2.2 ps
for hold at FF, from the west carry network into lane 0's ``carry_in``
register.

With the derived budgets in its constraints, the sign-off slack check of
the lane of commit f3782cf (variant ``base_eco``) missed in the groups
listed in the following table (worst slack in ps); this check has not been
run on the lane of the release run. The lane must be closed to the budgets
before they replace the uniform split.

================  ======  =========  ========================================
Group             Check   Corner     Worst slack and endpoints
================  ======  =========  ========================================
Early bank read   setup   SS, TT     -93.8 (12 endpoints) at SS, from
                                     ``uop_rd_en``; -19.7 at TT
Carry out         setup   SS         -8.3 (2 endpoints), ``carry_out_code``
Carry in          hold    FF         -9.0 (46 endpoints)
Results           hold    FF         -20.6 (32 endpoints)
Carry out         hold    FF, TT     -28.3 (66 endpoints) at FF, -7.9 at TT
Scan in           hold    all        -31.4 at FF, -26.5 at TT, -16.6 at SS
================  ======  =========  ========================================

With the earlier uniform split of 650 ps and 0 ps, the flat timing run of
variant ``m2`` missed setup across the boundary by 47.4 ps at SS, from
``u_lane2``'s ``carry_out[11]`` register to the east carry network (run
record "Flat timing", section 5).

9 Timing results
================

Flat timing (``make flat-timing``) times the top's final netlist with the
lanes' final netlist bound under each lane instance and each level's
extracted parasitics, in one session for each mode and corner (run record
"Flat timing", section 1). Its port budgets count from the mean clock
arrival at the top's own registers, as in the top's sign-off, which sees
the lanes through their views: the lanes' registers are left out of that
mean. Its results in the release run are listed in the
following table in ps: the worst slack over all paths, over the paths
across a lane boundary, and, in the last two columns, over the paths inside
the lanes.

=======  ======  =========  =============  ========  =============  ==========  =========
Mode     Corner  Setup WNS  Setup across   Hold WNS  Hold across    Lane setup  Lane hold
=======  ======  =========  =============  ========  =============  ==========  =========
func     SS      +5.7       +9.7           +3.3      +38.6          +5.7        +21.9
func     TT      +155.7     +306.1         +4.8      +18.6          +308.6      +11.8
func     FF      +202.5     +464.9         +1.1      +2.2           +466.9      +2.2
shift    SS      +983.4     +5,981.6       +3.3      +29.3          +5,981.6    +21.9
shift    TT      +1,006.8   +6,271.6       +4.8      +17.7          +6,271.6    +11.8
shift    FF      +1,020.6   +6,438.4       +1.1      +2.2           +6,438.4    +2.2
capture  SS      +983.4     +5,981.6       +3.3      +29.3          +5,981.6    +21.9
capture  FF      +1,020.6   +6,438.4       +1.1      +2.2           +6,438.4    +2.2
=======  ======  =========  =============  ========  =============  ==========  =========

Every mode and corner meets timing. The worst functional setup path at SS
runs inside lane 2 (crossbar operand to multiplier); the worst hold paths
run inside the top's aligner (at FF along the scan path between two
ingress registers). The sign-off runs of the two levels in the same
release run read, for the top, setup +13.2 ps at SS and hold +1.1 ps at FF
in the functional mode, and for the lane setup +5.7 ps at SS and hold
+3.8 ps at FF.

10 Test
=======

The test modes are listed in the following table. The PLL is bypassed in
both scan modes and can be held in reset.

=========  =============  ===============  ===============================
Mode       ``test_mode``  ``scan_enable``  Clock
=========  =============  ===============  ===============================
func       0              0                PLL
shift      1              1                ``scan_clk``, 100 MHz
capture    1              0                ``scan_clk``
=========  =============  ===============  ===============================

In test mode the test multiplexer puts ``scan_clk`` on the root and both
root gates pass every edge, so ``scan_clk`` reaches the ``clk`` and ``aclk``
trees through the same cells. The lock term is removed, and ``rst_n`` and
``axi_rst_n`` act straight from their pins. The tester drives every data
input and strobes every output on ``scan_clk`` with 3000 ps of external delay
in both directions.

The block has 20 chains at ``scan_in`` and ``scan_out``. Lane i uses bits
``4i+3 : 4i`` and the top bits 19:16. The scan flip-flop (SDFH) has only a QN
output, so a chain of odd length delivers its input inverted, and a bit
appears at ``scan_out`` after as many ``scan_clk`` cycles as the chain has
flip-flops. A lock-up latch (DLLx1) is placed where a top chain passes from
one clock to the other and at the end of each top chain, and it adds no
cycle. The chains are listed in the following table from the stitch of the
``scan`` variant (run record "Scan chains", section 1).

===================  ==========  ==========================  ========  =============================
Level                Ports       Flip-flops per chain        Latches   Polarity
===================  ==========  ==========================  ========  =============================
lane i               4i to 4i+3  537, 536, 536, 536          0         inverting for 4i,
                                                                       non-inverting for the others
top                  16 to 19    1,233, 1,233, 1,233, 1,233  1, 1,     inverting for all four
                                                             1, 2
===================  ==========  ==========================  ========  =============================

The chains are listed from the stitch reports of the release run. The top's
4,932 chain flip-flops are 4,841 on ``clk`` and 91 on ``aclk``; chain 19
holds a second latch where it passes from the ``aclk`` to the ``clk``
flip-flops. The scan shift and capture simulation passed in the release run on
the routed lane (4 chains, 2,145 flip-flops) and on the routed top with its
lanes (20 chains, 13,512 flip-flops), with the PLL held in reset (SCAN
PASS). In the capture cycle, the unknown read data of the SRAMs, whose
models start unwritten, reaches the same 80 chain flip-flops from each of
a lane's four banks, the same 560 from both aligner delay-line SRAMs and
352 from the operation-list SRAM, 1,232 flip-flops in all; no test-mode
logic holds these SRAMs' read data constant, so pattern generation must
treat the SRAMs as sources of unknown data (run record "Scan chains").

11 Hand-off views
=================

The views handed to chip integration are listed in the following table. The
figures of any view that rests on the SRAM views are estimates, since the
SRAMs have a typical view only.

===========  ====================================================================
View         Contents
===========  ====================================================================
GDS          ``wme_top`` with the four lane instances merged
LEF          abstracts of ``wme_top``, ``wme_lane`` and ``wme_pll``
Liberty      ``wme_top``, ``wme_lane`` and ``wme_pll`` at the slow, typical and
             fast corners, each file a library of its own name
             (``wme_lane_ss``, ``wme_lane_tt``, ``wme_lane_ff`` and the same
             for the other two), so that every corner of every level can be
             loaded in one timing session
Netlist      Verilog of ``wme_top`` and ``wme_lane`` after scan insertion
SPEF         parasitics of ``wme_top`` and ``wme_lane`` at the slow, typical
             and fast corners
SDC          ``wme_top`` in the functional, shift and capture modes, and
             ``wme_lane`` in the functional and shift modes
===========  ====================================================================

The timing models carry the kit's default slew limit (320 ps at every
corner) as their library default, so that a level that reads them judges
the slew at every pin of the block. The model writer gives no pin its own
limit, and without the default a top read no slew limit at the lane's
inputs.
