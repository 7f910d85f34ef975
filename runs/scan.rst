.. ---------------------------------------------------------------------------
.. scan.rst
.. Scan chains of wme_lane and wme_top
.. ---------------------------------------------------------------------------

===========
Scan chains
===========

1 Stitching
===========

The scan swap at the floorplan replaces every functional flip-flop but the
synchronizers and the ``aclk`` divider with an SDFH and ties its SI low. At
placement, ``flow/lib/scan_stitch.tcl`` reads the database of step 3_1, runs
a wirelength-driven global placement (the flow skips step 3_1's own placement,
since the floorplan places every pin), and stitches the chains into the
database of step 3_2. The full placement then starts again from it. The
stitch removes the SI tie cells and the buffers that drove the tied
``scan_out`` ports.

The flip-flops of each clock domain are sorted along a Hilbert curve over the
core, the larger domain first, and the sorted list is cut into four equal
parts. Each chain therefore covers a compact region and changes clock at most
once. A chain runs in the direction that puts its ends nearer its two pins.
The domain of a flip-flop is the net at the root of its clock, traced back
through clock gates and buffers: ``clk`` in the lane, and the core root clock
and ``aclk`` at the top.

A lock-up latch (DLLx1, open while the launching clock is low, clocked by the
launching flip-flop's clock net) is placed where a chain passes from ``clk``
to ``aclk``, and at the end of each of the top's own chains. A lane's chains
end on their last flip-flop. With a latch there as well, the first lane run
missed its functional setup by 257.9 ps at every ``scan_out``: the latch
opens at the falling edge, and the lane's partition budget leaves 650 ps of
the cycle outside. The top passes a lane's ``scan_out`` straight to a pin
that the tester strobes on ``scan_clk``, so no latch is needed there. No
chain holds a synchronizer flip-flop, so none ends on a synchronizer's first
stage.

The chains of the ``scan`` variant are listed in the following table. SDFH
has only a QN output, so every stage inverts, and a chain of odd length
delivers its input inverted. A bit shifted in at ``scan_in`` appears at
``scan_out`` after as many ``scan_clk`` cycles as the chain has flip-flops.
The lock-up latches add no cycle. At the top's chain ends, ``scan_out``
changes at the falling edge, and at a lane's after the rising edge.

=====  ==========  ===========  =============  =======  ==============
Level  Chain       Ports        Flip-flops     Latches  Polarity
=====  ==========  ===========  =============  =======  ==============
lane   0           0            537            0        inverting
lane   1           1            536            0        non-inverting
lane   2           2            536            0        non-inverting
lane   3           3            536            0        non-inverting
top    0           16           1,276          1        non-inverting
top    1           17           1,276          1        non-inverting
top    2           18           1,275          1        inverting
top    3           19           1,275          2        inverting
=====  ==========  ===========  =============  =======  ==============

Lane i's chains reach the top's ports 4i to 4i+3 with the lane's polarity.
Of the top's 5,102 scan flip-flops, 5,011 are on the core clock and 91 on
``aclk``, all of them in the last part of chain 3, which holds the top's
only clock-change latch. The stitch removed 139 cells in the lane (135 SI tie
cells and 4 ``scan_out`` buffers) and 323 at the top.

2 Placement
===========

Both levels were run on the ``scan`` variant with four threads: ``make
lane-place VARIANT=scan NUM_CORES=4`` and then ``make top-place VARIANT=scan
NUM_CORES=4``. The lane views are now written from the routed lane, so the
top was placed from the lane views of the ``base`` variant's placed lane
(``LANE_VIEWS`` set to its results, with ``lane-views`` not remade). Both
floorplan checks passed, including the new chain check, which reads the
stitch report and requires four chains within two flip-flops of each other
that hold every scan flip-flop and lock-up latch of the placed level. Given
a copy of the lane's report with chain 1 cut to 520 flip-flops, the check
failed with ``scan chains of 537, 520, 536, 536 flip-flops``.

Timing is at the slow corner with ideal clocks and placement parasitics and
rests on the typical-only SRAM model, so every figure is an estimate. The
chain wire is the sum of the Manhattan distances between consecutive chain
cells after placement.

=============================  ==========  ==========
Figure                         Lane        Top
=============================  ==========  ==========
Cell area (um2)                3,006.6     3,583.1
Worst setup slack (ps)         -31.9       -135.5
Setup TNS (ps)                 -411.6      -34,382.9
Worst hold slack (ps)          -9.7        -9.8
Chain wire (mm)                6.3         19.2
Mean step between cells (um)   2.94        3.77
Longest step (um)              59.1        319.6
=============================  ==========  ==========

The worst lane paths remain in the multiplier's operand preparation. The
top's worst paths run from the carry column registers, which the floorplan
now fixes under the lanes' carry pins, into the carry network's context sums.
An earlier top run of the same chains, before the carry columns were fixed,
gave -15.7 ps and a TNS of -203.2 ps. The top's ``aclk`` group is led by the
clock-change latch of chain 3 into the AXI slave, at 274.4 ps of slack in
the functional mode.

The chains are ordered by the trial placement, so after the final placement
the lane's chain wire is nearly twice the 3.4 mm that the same order
measured in the trial. At the top, a few steps cross the lane cluster (up to
319.6 um).

3 Scan simulation
=================

``tests/scan/run.sh`` flushes every chain of a netlist in Icarus. It takes
the final netlist (``6_final.v``) or a database, which it writes out as
Verilog, and the chain order from the stitch. The combinational cells are
read from the kit's Liberty by Yosys. The flip-flops, latches and clock gate
are modelled with a 10 ps clock-to-output delay, so that the ideal clock tree
of a placed netlist cannot race the data, and the SRAM models change their
read data 20 ps after the clock. The top is simulated flat, with its four
lanes from the lane netlist.

The bench holds ``test_mode`` at 1, the PLL in reset and ``scan_enable`` at
1, and runs ``scan_clk`` at 100 MHz. Each chain is loaded with a
pseudo-random pattern of twice the longest chain plus 16 bits, so each
chain's every output bit from the first to the last shifted bit is compared
(at least its length plus 16) with the polarity and latency of the table
above. After the load, every chain flip-flop is read by name and compared with
the bit the pattern put there. The capture cycle then drops ``scan_enable``
and asserts ``rst_n`` and ``axi_rst_n`` for one ``scan_clk`` pulse, with the
PLL still in reset. The bench records the data input of every chain
flip-flop before the pulse and whether its clock pin rose, and the unload
compares every chain bit with the data input where the flip-flop was clocked,
and with its old state where a functional clock gate held it.

The results on the placed netlists of the ``scan`` variant are listed in the
following table (no ``6_final.v`` exists for this variant).

==================================  ==========  ==========
Figure                              Lane        Top, flat
==================================  ==========  ==========
Chains                              4           20
Chain flip-flops                    2,145       13,682
Shift cycles                        1,090       2,568
Bits compared in shift              2,215       37,678
Flip-flops clocked by capture       1,245       6,830
Flip-flops changed by capture       389         3,204
Unknown data inputs at capture      0           48
Data inputs following reset pins    1           62
Mismatches                          0           0
Build and simulation (s)            5 + 58      36 + 851
Result                              SCAN PASS   SCAN PASS
==================================  ==========  ==========

The capture edge reached 1,245 of the lane's 2,145 flip-flops and 6,830 of
the 13,682 in the flat top. The others sit behind functional clock gates,
which obey their enables when ``scan_enable`` is low. With the PLL in reset,
the root gate and the test multiplexers therefore pass the capture edge. The
data inputs of 62 flip-flops (one reset register in each lane and 58 at the
top) follow ``rst_n`` and ``axi_rst_n`` directly, which shows that the pins
bypass the synchronizers in test mode. The other flip-flops with a
synchronous reset see the reset only through these registers, so they take
their reset value at a second capture edge, which the bench does not apply.
At the top, 48 clocked flip-flops had an unknown data input at the capture
edge. The SRAM models start unwritten, and the cause was not traced further.
For these the bench accepts an unknown bit at the unload.

The run fails with a nonzero exit on a missing netlist, a missing chain
order or a missing tool (run with ``iverilog`` off the path). On the lane
netlist with the SI of chain 2's 269th flip-flop left open, it reported 554
shift mismatches, 268 load mismatches (every flip-flop behind the cut) and
815 mismatches in all, and ended with ``SCAN FAIL``.

4 Routed top
============

The same bench on the routed top's final netlist with the lane's final
netlist (top variant ``m2``, lane ``m2_eco``)::

  tests/scan/run.sh top build/wme_top/results/asap7/wme_top/m2/6_final.v \
    --lane-netlist build/wme_lane/results/asap7/wme_lane/m2_eco/6_final.v

==================================  ==========
Figure                              Top, flat
==================================  ==========
Chains                              20
Chain flip-flops                    13,683
Shift cycles                        2,568
Bits compared in shift              37,677
Flip-flops clocked by capture       7,037
Flip-flops changed by capture       3,298
Unknown data inputs at capture      32
Data inputs following reset pins    69
Mismatches                          0
Build and simulation (s)            36 + 986
Result                              SCAN PASS
==================================  ==========

The routed top has one chain flip-flop more than the placed one, and the
capture edge reaches 207 more flip-flops; neither difference was traced.

5 Clock domains and unknown capture data
=========================================

In test mode the root gate ``u_clock_reset.u_root_gate`` and the gate
``u_clock_reset.u_aclk_gate`` are held open by their SE pins (``test_mode``),
so both pass ``scan_clk`` from the test multiplexer, and ``clk`` and ``aclk``
pulse together in shift and capture. The stitch takes each gate's output as
a scan domain (``clk_out`` and ``aclk_out`` in the chain order). Chain 3 of
the top starts with the 91 ``aclk`` flip-flops and passes to ``clk``
through the lock-up latch ``scan_lockup_19_3``, which is clocked by
``aclk``. This is the only domain crossing of the chains, and it runs from
``aclk`` to ``clk``.

5.1 Bench checks
----------------

The bench reports the shift mismatches of every chain and, for every
lock-up latch, how often its output changed during the shift and how often
it changed while the latch's clock was high. A lock-up latch must change
only while its clock is low, because it holds the launched bit through the
high phase of the launching clock. The capture figures are also given per
clock domain (the lanes' ``clk``, ``clk_out`` and ``aclk_out``). The run
fails unless the capture edge clocked and changed flip-flops in every
domain, and every lock-up latch changed during the shift and never with its
clock high.

Just before the capture edge the bench dumps every net of the top and lane
netlists. ``scan_bench.py trace`` then starts from the data input of every
chain flip-flop whose value is unknown, whether or not the capture edge
reaches it, and walks back through the cells to the first flip-flop, latch,
SRAM or port. At each cell it follows an unknown input only where the
output depends on it for some values of the other unknown inputs, with the
known inputs fixed (the cell functions come from the Liberty files).
Sources on the accepted list (at present SRAM read data only) pass, and
every other source fails the run, as does an unknown capture input in the
log that the dump holds as known. Independent of the pattern, the trace
also counts the chain flip-flops that each SRAM reaches through logic left
open by ``test_mode`` high and ``scan_enable`` low, with every register and
SRAM output taken as unknown.

5.2 Results
-----------

The runs of the ``base`` netlists are given in the following table: the
lane's final netlist (``base_eco``), and the top's placed database and
final netlist, each with the lane's final netlist. The placed database was
the one from which that final netlist was routed, and a later placement has
since replaced it::

  tests/scan/run.sh lane build/wme_lane/results/asap7/wme_lane/base_eco/6_final.v
  tests/scan/run.sh top build/wme_top/results/asap7/wme_top/base/3_place.odb \
    --lane-netlist build/wme_lane/results/asap7/wme_lane/base_eco/6_final.v
  tests/scan/run.sh top build/wme_top/results/asap7/wme_top/base/6_final.v \
    --lane-netlist build/wme_lane/results/asap7/wme_lane/base_eco/6_final.v

=======================================  ==========  ===========  ===========
Figure                                   Lane        Top, placed  Top, final
=======================================  ==========  ===========  ===========
Chains                                   4           20           20
Chain flip-flops                         2,145       13,512       13,512
Lock-up latches                          0           5            5
Shift cycles                             1,090       2,482        2,482
Bits compared in shift                   2,215       36,128       36,128
Shift and load mismatches                0           0            0
Clocked and changed, lanes' ``clk``      1,245/389   4,736/1,611  4,736/1,611
Clocked and changed, ``clk_out``         -           1,939/954    1,939/954
Clocked and changed, ``aclk_out``        -           91/49        91/49
Unknown data inputs, clocked             0           0            0
Unknown data inputs, not clocked         0           80           80
Unload mismatches                        0           0            0
Build and simulation (s)                 6 + 116     25 + 1,393   26 + 1,339
Result                                   SCAN PASS   SCAN PASS    SCAN PASS
=======================================  ==========  ===========  ===========

The lock-up latches behaved alike in both top runs, as listed in the
following table.

====================  ============  ================  ==============  ==============
Latch                 Launching     Next stage        Output changes  With clock high
====================  ============  ================  ==============  ==============
``scan_lockup_16_0``  ``clk_out``   ``scan_out[16]``  641             0
``scan_lockup_17_1``  ``clk_out``   ``scan_out[17]``  618             0
``scan_lockup_18_2``  ``clk_out``   ``scan_out[18]``  633             0
``scan_lockup_19_3``  ``aclk_out``  ``clk_out``       1,200           0
``scan_lockup_19_4``  ``clk_out``   ``scan_out[19]``  643             0
====================  ============  ================  ==============  ==============

5.3 Sources of unknown data
---------------------------

Every unknown data input traced back to SRAM read data. The SRAM models
start unwritten, and during the shift the loaded state enables reads and
writes at arbitrary addresses, so a register behind an SRAM sees an unknown
word after a read of a word that was never written. In silicon the word is
defined but not known to the tester, so pattern generation must treat these
inputs as unknown as well. Whether a pattern clocks one of them depends on
the functional clock gates, which follow the loaded state. In both top
runs, the 80 unknown inputs were ``operand_a`` of lane 0 behind bank 1 and
``operand_b`` of lane 2 behind bank 2, and none of them was clocked.

The chain flip-flops that each SRAM reaches are grouped in the following
table, with the same figures in both top runs.

====================  =====  =======================================================  ==========
SRAM group            SRAMs  Registers reached                                        Flip-flops
====================  =====  =======================================================  ==========
Lane banks            16     ``u_crossbar.operand_a`` and ``operand_b`` of the lane   320
Aligner delay line    2      ``u_aligner.u_queue.entry`` (512) and                    560
                             ``u_aligner.previous_sample`` (48)
Operation list        1      ``u_sequencer.u_fetch.buffer`` (320) and                 352
                             ``u_core_regs.response_read_data`` (32)
====================  =====  =======================================================  ==========

The banks are ``u_banks.g_bank[0..3].u_sram`` of each lane, each bank
reaching the 80 operand flip-flops of its lane. Both delay-line SRAMs
(``u_aligner.g_delay_line[0..1].u_sram``) reach the same 560 flip-flops, and
the operation list SRAM is ``u_sequencer.u_fetch.u_oplist_ram``.

None of these inputs is blocked in test mode. With ``test_mode`` high and
``scan_enable`` low, every path counted above stays open, and ``wme_lane``
has no ``test_mode`` input at all. Blocking them would take a design change
that forces the read data to a constant while ``test_mode`` is high, at one
point in each block: the 40-bit ``read_data`` of ``u_banks`` in each lane
(with ``test_mode`` as a new ``wme_lane`` input, because ``scan_enable`` is
low at capture), the 128-bit delayed beat of ``u_aligner`` and the 64-bit
``ram_read_data`` of ``u_sequencer.u_fetch``. Without it, pattern
generation must model the 19 SRAMs as sources of unknown data and mask the
affected bits at unload, which costs coverage of the logic in front of
these 1,232 flip-flops. The bench takes the second view and accepts an
unknown bit at unload for SRAM read data only.

The 48 and 32 unknown inputs of sections 3 and 4 came from netlists of
earlier variants that are no longer built, so they were not traced.

5.4 Failing inputs
------------------

The new checks were each given an input on which they must fail.

* A copy of the placed top netlist in which ``u_aclk_gate`` takes
  ``scan_enable`` on SE and a constant 0 on its enable, simulated with
  lock-up latch models that are open while the clock is high. Every chain
  still shifted without a mismatch, and the run ended with ``SCAN FAIL: 0
  mismatches, 0 load mismatches, 2 of 3 domains captured, lock-up latches
  failing``. No ``aclk_out`` flip-flop was clocked, and every latch output
  change fell in the high phase.
* A copy of the placed top netlist with the ``clk`` tree 500 ps behind
  ``aclk`` (a delay on the root gate's output) and ``scan_lockup_19_3``
  bypassed. Chain 3 of the top failed with 642 shift mismatches and 558
  load mismatches. With the same delay and the latch in place, the run
  passed, so the latch keeps the crossing working with ``aclk`` 500 ps
  early. The capture edge then reached 1,865 ``clk_out`` flip-flops instead
  of 1,939, and the cause was not traced. The flat timing of the earlier routed top (Top clock tree and
  central channel, section 10.5) put ``aclk_out`` 480.6 ps ahead of
  ``clk_out`` in the scan modes at SS.
* The trace of the placed top with an empty accepted list reported both
  SRAM sources as unexpected and ended with ``UNKNOWN FAIL``, and a log
  that named an unknown input at a flip-flop whose data was known in the
  dump stopped the trace with an error.

Apart from that delay, the clock trees of the simulation have no delay, so
these runs do not show the hold margins of the routed clock trees, which
are a matter for the scan-mode timing.
