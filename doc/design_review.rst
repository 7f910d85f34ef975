.. ---------------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their coverage
.. ---------------------------------------------------------------------------

====================================
Baalbek-WME Design Review Findings
====================================

1 Findings
==========

The design was reviewed before any RTL was written and again after the
specification was complete. Each finding is stated with a concrete failing
case. The findings, their fixes and the test or run that covers each are
listed in the following table. Test names are the testbench runs
(``+test=NAME``). A finding stays open until its test or run passes. Section
2 gives the state of each, and section 3 the findings on the clock structure
that replaced the ``aclk`` divider.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Carry contexts tied to the waveform tag. A second derivative on one tag
       uses one context for two operations, so lane 0 receives the wrong
       previous sample on every fourth sample.
     - serious
     - The context is a field of each integrate and derivative
       micro-operation. Four contexts, each with a sum and a previous sample.
     - ``carry`` (second derivative, double integral, across blocks and
       records)
   * - R2
     - A beat followed by a gap, or the odd last beat of a record, waits in
       the aligner for a partner beat, so its latency has no bound.
     - serious
     - The aligner never waits for a later beat and has a fixed latency.
       ``in_last`` closes the record.
     - ``latency`` (isolated beats, gaps of 1 to 300 cycles, odd-length
       records, ``add_latency_cycles``)
   * - R3
     - The three divide slots form a dependent chain, so a one-block pass
       needs seven issue cycles.
     - serious
     - A pass consumes up to four blocks into input slots. The program
       unrolled over three blocks issues without a stall.
     - ``divide`` (four results every three cycles)
   * - R4
     - A registered bank read makes bank-sourced adds write back one cycle
       late, where they collide with the next register-only operation.
     - moderate
     - The bank address is sent one cycle ahead, so every add and multiply
       writes back three cycles after issue.
     - ``banks`` (alternating bank-sourced and register-sourced adds with no
       stall cycle)
   * - R5
     - With FP32-rounded steps the divide misses one ulp on 1.3% of random
       quotients, gives 0 for 2^127 / 2^127 and NaN for zero and infinite
       divisors.
     - moderate
     - Mantissa-only seed with the exponent applied last. Special divisors
       carried as a class in y. Guard bits in t and y (40-bit registers).
     - ``divide``, ``divide_limits`` (against the exact quotient and the
       model), reference model self-check
   * - R6
     - Fixed bank addresses make a pass write the same word for every block,
       so a bank cannot hold a record segment.
     - moderate
     - Record-relative bank addressing with a segment length set over
       AXI4-Lite.
     - ``banks`` (segment stored by one program, read back by a second)
   * - R7
     - Ports accept transfers in reset. ``in_ready`` stays high at the edge
       where ``rst_n`` falls, and with the PLL unlocked nothing is reset
       because the clock is stopped.
     - serious
     - Handshake outputs cleared by each domain's combined reset. SLVERR for
       core-domain addresses while the core is in reset. Minimum reset
       lengths stated.
     - ``resets``, ``pll``
   * - R8
     - The neighbors and the AXI4-Lite master have no clock of the engine's,
       so the port budgets have no outside reference.
     - serious
     - Forwarded clocks ``clk_out`` and ``aclk_out``, their arrival given in
       the integration notes, and ``pll_lock`` low resets the neighbors.
     - sign-off timing run, forwarded-clock latency at both corners
   * - R9
     - With a skew of one sample a record boundary falls inside a block, or
       the delayed channel reads stale words at the record start.
     - serious
     - The delay line restarts per record, the delayed channel reads zero
       before the record start and its last samples are dropped, so N beats
       give N blocks.
     - ``deskew`` (skews 0, 1, 7, +1023 and -1023, odd and even records)
   * - R10
     - Integrator saturation depends on the order of the sum. C(k) = 2^63 - 11
       with F = (+20, -20, 0, 0) overflows in lane 0 but not in the block
       update.
     - serious
     - Three guard bits on the carry path, one saturation per lane output and
       per block carry, sticky status bit, stated non-finite states.
     - ``carry_limits``, reference model self-check
   * - R11
     - With the PLL bypassed and unlocked, the root gate and the resets block
       every scan capture edge.
     - moderate
     - In test mode the root gate is forced on and the resets bypass the lock
       term and the synchronizers.
     - scan shift and capture simulation on the final netlist
   * - R12
     - The top cannot start at 54% utilization at 330 x 165 um. About 11,500
       um2 are free for about 1,800 um2 of cells.
     - serious
     - The top's logic is placed in the channels and a west strip sized to its
       macros, and the floorplan is reshaped until 54% holds.
     - floorplan report of each level, floorplan check in CI
   * - R13
     - The central channel carries about 390 west-east nets at the cut east of
       lane 0's carry pins, against about 330 usable tracks at 12 um.
     - serious
     - Lanes numbered by column, carry network split by column, net count per
       cut against tracks in the floorplan report, and an M6 corridor 36 um
       deep along each lane's pin edge for the top's west-east nets.
     - global-route congestion map of the top with no overflow in the
       channels
   * - R14
     - Bumps 40 um apart with one source point each project about 3.5% drop at
       the top.
     - serious
     - VDD and VSS checkerboard at a pitch set by the IR analysis, sources
       spread over each pad, 2% at the top and 1% in a lane.
     - sign-off IR drop at both levels
   * - R15
     - A record whose length is not a multiple of the blocks per pass hangs.
       On the divide program with a four-block record, t1 waits for a block
       that never comes, and the next record's blocks join the pass.
     - serious
     - A pass never spans two records. Consumes after the record's last block
       mark their slot empty, and operations on empty slots are squashed.
     - ``divide`` (records of 1, 2, 3, 4, 7 and 9 blocks)
   * - R16
     - A bank word can be read before its pending write-back. A multiply
       issued one cycle after an add to bank 0 word 5 reads the old word.
     - serious
     - The scoreboard tracks pending bank writes by bank and holds the early
       read until the write has landed in the SRAM.
     - ``banks`` (write then read of the same word in consecutive
       operations)
   * - R17
     - With a single-port aligner SRAM holding two beats a word, beats
       accepted at cycles 0, 2, 3, 5 and 6 push one result to 17 cycles.
     - serious
     - The newest beats are served from flip-flops, the SRAM accesses always
       have a free cycle, and the aligner's latency is fixed.
     - ``latency`` (that pattern and random gaps)
   * - R18
     - Hold between the ``clk`` and ``aclk`` trees is not checked in scan
       capture, where ``scan_clk`` bypasses the divider.
     - serious
     - A capture mode (test mode on, scan enable off) is timed for hold at the
       slow and fast corners. Both trees leave one test multiplexer through
       matched root clock gates, so ``scan_clk`` reaches the ``clk`` and
       ``aclk`` registers through the same cells (section 3).
     - sign-off timing in the shift and capture modes
   * - R19
     - A pin reset alone clears the handshake outputs asynchronously while the
       neighbors run, inside their setup and hold window.
     - serious
     - Pin resets are synchronized for assertion and release, and clear the
       handshake registers at a clock edge. Only a loss of lock clears them at
       once.
     - ``resets`` (outputs change only at clock edges), reset structure in
       the specification

2 State
=======

The state of each finding in release 1.1 is listed in the following table.
"Passes" names a testbench run that passed on the RTL; every run named
here also passed in the sign-off bench of both levels in the release run
of release 1.1, ``make signoff`` of commit ``5d527bd`` from an empty build
folder (run record "Release 1.1"). Every other figure comes from that run
and names its step. Timing figures rest on the kit's typical-only SRAM
model and are estimates.

=====  ==========  =========================================================
ID     State       Evidence
=====  ==========  =========================================================
R1     passes      ``carry`` (second derivative and double integral)
R2     passes      ``latency``, ``add_latency_cycles`` 10
R3     passes      ``divide``, four quotients every three cycles
R4     passes      ``banks``, no stall cycle in the alternating adds
R5     passes      ``divide`` and ``divide_limits`` against the exact
                   quotient, worst error 0.61 ulp in the model's self-check
R6     passes      ``banks`` phases 1 and 2
R7     passes      ``resets`` and ``pll``
R8     passes      in the release run's top, ``clk_out`` arrives 18.2 ps
                   (SS) and 9.4 ps (FF) after the mean ``clk``
                   register arrival and ``aclk_out`` 106.6 and
                   57.1 ps after the ``aclk`` mean; every port group
                   keeps a positive slack with that lag, the least
                   +5.2 ps (``s_axi_rdata[29]`` output hold at FF;
                   integration notes, section 4,
                   ``scripts/forwarded_clocks.tcl`` on the hand-off views)
R9     passes      ``deskew``
R10    passes      ``carry_limits`` and the model's self-check
R11    passes      the scan-shift and capture simulation passes on both
                   routed levels of the release run with the PLL held in
                   reset (SCAN PASS; top: 20 chains, 13,512 flip-flops)
R12    passes      both levels start at 0.54 (lane 0.540, top 0.539); the
                   release run's outline check reads 0.592 in the lane and
                   0.708 at the top after routing
R13    passes      global routing of the release run's top ends with no
                   overflow on any layer, detailed routing with no
                   violation, and the sign-off routing, DRC and LVS checks
                   pass
R14    passes      the release run's layout checks read 1.59% (VDD) and
                   1.52% (VSS) at the top against 2%, 0.65% and 0.92% in
                   the lane against 1%, and 2.25% and 2.44% over both
                   levels against 3%
R15    passes      ``divide`` (records of 1, 2, 3, 4, 7 and 9 blocks)
R16    passes      ``banks`` phases 0 and 4
R17    passes      ``latency`` (gap pattern and random gaps)
R18    passes      the release run's top sign-off meets setup and hold in
                   the shift and capture modes at every corner (hold
                   +3.0 ps at SS, +1.1 ps at FF), with no miss between
                   ``aclk`` and ``clk``; flat timing of both levels meets
                   hold in both scan modes (+1.1 ps at FF)
R19    passes      ``resets``; the release run's four-state simulation
                   passes (FOURSTATE PASS, 200 samples)
=====  ==========  =========================================================

3 Clock structure
=================

The clock structure of Baalbek-WME Waveform Math Engine, section 7.1 replaced
the ``aclk`` divider register, its buffer and the ``aclk`` test multiplexer
with a second root clock gate beside the ``clk`` gate, behind the one test
multiplexer. The changed clocking was reviewed on its RTL, constraints and
clock tree stage and against the records of the routed top of variant
``m2``, which has the earlier structure. Its findings are listed in the
following table. The failing cases give the figures of variant ``m2``, and
the State column those of the release run of release 1.1 (run record
"Release 1.1"). All of them rest on the typical-only SRAM model and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - C1
     - The scan stitch traces each clock pin back through clock gates to its
       root net, and both root gates hang on one root net, so ``clk`` and
       ``aclk`` formed one scan domain. A chain passing between ``clk`` and
       ``aclk`` registers had no lock-up latch, and the first stitch with
       the present clocks placed only the 4 latches at the chain ends.
     - serious
     - A root clock gate, whose test enable is joined to ``test_mode``,
       starts a scan domain of its own (``flow/lib/scan_stitch.tcl``), so a
       latch is placed where a chain changes between the two.
     - stitch report of the next top build, scan shift and capture
       simulation
     - fixed: in the release run of release 1.1 the stitch places a
       lock-up latch where chain 19 passes from the ``aclk`` to the ``clk``
       flip-flops (5 latches on the top's 4 chains), and the scan
       simulation of the routed top shifts through it (SCAN PASS)
   * - C2
     - The buffer chain that brings ``aclk`` to the ``clk`` tree's mean
       register arrival is sized with placement parasitics. On the routed
       top of variant ``m2`` the mean register arrival rose from the clock
       tree stage's estimate to sign-off by 143.6 ps for ``clk`` and by
       225.6 ps for ``aclk`` at SS, so trees balanced at the clock stage can
       end 82 ps apart once routed.
     - serious
     - The chain is topped up after the early-leaf buffers have moved the
       ``clk`` mean. No rebalance follows global routing.
     - mean register arrivals in the clock stage's figures and in sign-off
       of the routed top
     - met in the release run of release 1.1, with no rebalance after
       routing: the clock stage's 6-buffer chain brought the ``aclk`` mean
       to 613.4 ps against a 602.0 ps target at SS on placement
       parasitics; at sign-off the ``aclk`` mean lies 28.6 ps before the
       ``clk`` mean at SS (589.0 and 617.6 ps) and 37.5 ps at FF, inside
       the 53.3 ps that the spread check of every ``make signoff``
       allows
   * - C3
     - On loss of lock both gates close on their own enables as the lock
       stages clear, so ``aclk`` can pass one edge more than ``clk``.
     - minor
     - None. The AXI reset term is already low at that edge, so the edge
       resets the AXI domain and nothing reaches a port (Baalbek-WME
       Waveform Math Engine, section 7.4).
     - ``pll`` (loss of lock in mid-traffic, handshake outputs quiet while
       unlocked)
     - no change
   * - C4
     - The testbench has no assertion on the phase of ``aclk`` against
       ``clk``, so an ``aclk`` edge off a ``clk`` edge, or on the wrong
       ``clk`` edge, passes every run.
     - moderate
     - Bench assertions on the phase of ``aclk_out`` against ``clk_out``
       after lock and in test mode.
     - every testbench run
     - passes: the checks run in every testbench run and each was seen to
       fail on a planted fault
   * - C5
     - Below the two root gates the ``clk`` and ``aclk`` trees share no
       cell, so on-chip variation acts on the whole of both trees on every
       path between the two clocks, about 46 ps at SS (estimate).
     - note
     - None needed. The 5% early and late derates of the constraints apply
       to the whole path.
     - sign-off timing, every mode and corner
     - note
   * - C6
     - Section 10 of the specification still gave the clock tree figures of
       the structure with the ``aclk`` test multiplexer.
     - minor
     - Section 10 describes the present structure and its build, and gives
       no figure until the tree is measured.
     - none (document)
     - fixed
   * - C7
     - The ``aclk`` chain stopped at 48 buffers without a message, so the
       clock stage could end with ``aclk`` short of its target and report
       nothing.
     - moderate
     - The clock stage stops with an error at 48 buffers, giving the
       arrival reached and the target.
     - the clock stage of every top build; the chain's procedures from
       the stage, run on the release run's clock tree result with a target
       out of reach (``tests/trials/aclk_stop.tcl``)
     - fixed: the trial on the release run's clock tree result, with the
       target moved 3,000 ps later, stopped at 48 buffers with the
       stage's error ("aclk chain: 48 buffers
       reach 2004.8 ps of a 3618.0 ps target"); with the target moved 1,000 ps the
       chain reached it at 37 buffers, so that trial had no bad input
   * - C8
     - On the routed top of variant ``m2`` the root gate's enable setup
       slack read -14.1 ps at SS, and no report of the clock stage showed
       the gate enables.
     - moderate
     - The clock stage's figures report gives the enable setup slack of
       both root gates.
     - clock tree stage figures of the next top build, sign-off timing
     - fixed: the clock stage of the release run of release 1.1 reports
       +294.3 ps (``clk`` gate) and +415.7 ps (``aclk`` gate) at SS
