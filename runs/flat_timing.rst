.. ---------------------------------------------------------------------------
.. flat_timing.rst
.. Flat timing of the top with its four lanes
.. ---------------------------------------------------------------------------

===========
Flat timing
===========

1 Method
========

Sign-off times the top with the lane's Liberty view, so the top's slack
leaves out every path inside a lane and rests on the view's model of the
lane's ports. The flat run times both levels together. It reads the top's
final netlist and the lane's final netlist, which OpenSTA binds under each of
the four lane instances, so every lane register, clock buffer and bank is
timed in place, behind the top's clock tree.

Each session covers one mode and one corner, since a session with several
corners mixes their clock latencies. It reads the following inputs.

==================  ==========================================================
Input               Source
==================  ==========================================================
Liberty             ASAP7 LVT, RVT and SLVT cells (NLDM) of the corner, the two
                    SRAM views (typical only), the PLL view of the corner
Netlists            ``6_final.v`` of the top and of the lane
Parasitics          one SPEF a level, extracted from its ``6_final.odb``, the
                    lane's read once under each lane instance
Constraints         the top's SDC of the mode, read with the tree built
==================  ==========================================================

The parasitics come from OpenROAD's ``extract_parasitics`` with the kit's
extraction rules and the via resistances stored in each database. The rules
hold one corner, so one SPEF a level serves both the slow and the fast
corner. For the routed lane this extraction equals the flow's
``6_final.spef`` except for the date line. The SDC sets the derates (5% on
cells and nets, 10% on the SRAMs), and every clock is propagated.

The run is ``make flat-timing`` with ``LANE_RESULTS`` and ``TOP_RESULTS``
(default: the base variant of each level), once ``scripts/flat_timing.mk``
is included in the Makefile. It extracts both levels into
``build/flat_timing/TOP-LANE/``, where TOP and LANE are the names of the two
results folders, and runs ``scripts/flat_timing.sh``. That script runs
``scripts/flat_timing.tcl`` in ``sta`` for func, shift and capture at SS and
FF, with two threads, or two sessions of one thread each with ``FLAT_JOBS``
= 2, and writes ``summary.txt``. Each session's folder holds its path
report (the worst path of each path group, and the worst path across a lane
boundary for setup and hold), its figures and its annotation report.

A session fails, and the script exits with 1, on any of the following.

* An input file is missing or empty, or the design has other than four lane
  instances, or a lane instance is bound to a leaf cell.
* The SDC cannot be read, or one of its objects matches nothing.
* A driver whose net has a load carries no parasitics.
* A register has no clock, or a clock gate is held open by its enable.
* No setup or hold path is found overall, across a lane boundary or into a
  lane.
* Setup or hold slack is negative.

Setup and hold are checked at both corners, so the summary gives setup at FF
as well.

2 Differences from sign-off
===========================

The flat run departs from the sign-off timing in three points, each a
consequence of timing the netlists in OpenSTA rather than the layout.

The port budgets count from the mean clock arrival at the registers. In the
flat run that mean includes the lane registers, which sign-off of the top
does not see, so the reference register of each port budget can differ.

The Verilog reader keeps the backslash before a bracket in an escaped name,
which the flow's database drops. The functional SDC names the last lock
synchronizer stage by the pattern ``u_clock_reset.u_lock_sync.stages?6?*``,
whose ``?`` matches a bracket in the database but not the two characters
here. A cell pattern with a ``?`` that finds nothing is therefore tried once
more with each ``?`` standing for an optional backslash and one character,
and the session lists it as a note. The pattern
``u_clock_reset.u_lock_sync.stages*[6*`` matches the same two cells in both
tools and would make this step unnecessary.

OpenSTA passes no rising edge through a clock gate whose test enable or
enable is held at 1. In shift every clock gate has its test enable held at
1, and in both scan modes the root gate has, which left all lane registers
untimed in those modes. The session sets the test enable of each such gate
to 0 at the gate's own pin, which leaves the enable undecided, so both edges
pass with the gate's delay. A gate held open by its enable fails the session.

3 Development run on the placed top
===================================

The routed top was not available when the scripts were written. They were
run on the routed lane (variant ``backend``) and the placed top (variant
``base``). An OpenROAD session wrote the top's netlist from ``3_place.odb``
and its parasitics with ``estimate_parasitics -placement``, and the lane's
SPEF came from the extraction step::

  FLAT_JOBS=2 LANE_RESULTS=build/wme_lane/results/asap7/wme_lane/backend \
    TOP_NETLIST=PLACED_TOP.v TOP_SPEF=PLACED_TOP.spef \
    LANE_SPEF=LANE.spef scripts/flat_timing.sh

The placed top has no clock tree, so its root gate drives all four lanes and
every top register on one net, and its slack is no timing result. The run
shows the checks at work.

The six sessions took 22.6 minutes, two at a time with one thread each,
and about 3.3 GB each (measured on single sessions). Every session failed, as listed in the following table
(slack in ps).

=======  ======  =========  =========  ============  ==========  ===========================
Mode     Corner  Setup WNS  Hold WNS   Cross setup   Cross hold  Gates opened, names retried
=======  ======  =========  =========  ============  ==========  ===========================
func     SS      -5,817.1   -7,312.9   -5,327.5      -4,480.8    0, 1
func     FF      -4,129.9   -4,626.2   -4,129.9      -4,626.2    0, 1
shift    SS      -5,129.7   -10,610.6  +3,623.7      -10,610.6   175, 0
shift    FF      +393.7     -6,085.8   +4,803.4      -6,008.7    175, 0
capture  SS      -5,011.3   -10,517.2  +3,605.8      -10,517.2   1, 0
capture  FF      +446.6     -6,042.2   +4,803.4      -5,965.7    1, 0
=======  ======  =========  =========  ============  ==========  ===========================

The slack follows from the missing tree (a 5.2 ns delay through the root
gate into a 1,076 fF net), not from the logic. The worst setup path across a
boundary runs from a lane's ``u_accumulator.carry_out`` register through its
output buffer to ``u_carry_network.u_east.column_sum`` at the top, and the
worst hold path ends at a lane's ``rst_n_q`` register. The boundary net of
that setup path carries the top's wire (19.2 fF and 34.7 ps), so the top's
SPEF and the lanes' SPEF join at the lane pins.

Of 917 drivers without parasitics, 916 have no load (the lane clock trees'
dummy loads, the unused bank read bits and unconnected top scan inputs) and
passed. The PLL output failed, since the placement estimate leaves the
unbuilt clock net out. Before the two workarounds of section 2, the
functional sessions failed on the unmatched lock synchronizer pattern, and
the scan sessions found no path into or out of a lane.

4 Failure on a bad input
========================

A session given a lane SPEF that does not exist stopped after reading
Liberty and the netlists, and exited with 1::

  flat_timing: FAIL FLAT_LANE_SPEF: .../wme_lane.spef is missing or empty

The development run above failed every session on negative slack and on
the PLL clock net, which the placement estimate leaves without parasitics.

5 Routed top
============

The routed top of variant ``m2`` on its lane (``m2_eco``, the same lane as
variant ``c4``) was timed flat with::

  FLAT_JOBS=3 make -j2 flat-timing \
    LANE_RESULTS=build/wme_lane/results/asap7/wme_lane/m2_eco \
    TOP_RESULTS=build/wme_top/results/asap7/wme_top/m2

Slack in ps (summary.txt of the run):

=======  ======  =========  =========  ========  ============  ==========  ==========  =========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Cross setup   Cross hold  Lane setup  Lane hold
=======  ======  =========  =========  ========  ============  ==========  ==========  =========
func     SS      -115.6     -8,667.0   -1.1      -47.4         +51.3       +12.3       +23.0
func     FF      +174.3     0.0        -1.8      +345.4        +8.3        +462.9      +4.3
shift    SS      +972.8     0.0        -521.3    +5,892.2      -424.4      +6,551.2    -424.4
shift    FF      +1,015.6   0.0        -320.2    +6,347.9      -281.0      +6,811.5    -281.0
capture  SS      +972.8     0.0        -517.5    +5,900.8      -420.6      +6,542.6    -420.6
capture  FF      +1,015.6   0.0        -320.9    +6,349.1      -281.7      +6,810.3    -281.7
=======  ======  =========  =========  ========  ============  ==========  ==========  =========

The run fails, as it should with these misses. In the functional mode, the
lane columns agree with the lane's own sign-off (+12.3 ps setup at SS, +4.4
ps hold at FF): flat, the worst path that ends in a lane reads +12.3 ps at
SS and +4.3 ps at FF. The worst setup across a boundary is
``u_lane2/u_accumulator.carry_out[11]`` to the east carry network (-47.4
ps), and the functional setup misses are those of the top's own sign-off
(-115.6 ps, AXI4-Lite slave to core registers). The scan modes' hold misses
start at the ports: ``scan_in[0]`` into lane 0's first scan flip-flop
(-424.4 ps at SS) and ``rst_n`` into the core reset synchronizer (-521.3
ps), under the top's shift and capture constraints; they were not traced
further. The forwarded-clock figures of this run are in the top's back-end
record (section 10.5).

6 Lane partition budgets
========================

The lane's port budgets were derived from the routed top of commit
f3782cf, variant ``base``, rather than from a flat run. The top was timed
in OpenROAD with its sign-off parasitics, its functional SDC and the lane
views of variant ``base_eco``, one session for each corner (SS and FF),
and the shift mode was timed the same way for the scan group. The lane's
functional SDC was timed on the lane's own layout in sessions of the same
kind.

Each figure moves a top-side time from the lane's clock pin to the lane's
reference register, the register to which the lane's port delays are
tied. In the lane's own timing that register's clock arrives 252.9 ps
after the clock edge at SS on the late path and 216.9 ps on the early path
(148.0 and 127.7 ps at FF), of which 12.1 to 14.8 ps (5.4 to 8.0 ps at FF)
is the driving cell at the lane's clock port. The reference column gives
the latency from the clock pin with the driving cell taken out at the
value that makes the budget the safer, and the input minimum adds the
driving cell's delay at the data port (1.5 ps at SS). The figures are the
following, for the worst pin of each group in the four lanes.

* The input maximum is the arrival at the lane pin, less the early clock
  arrival at the lane's clock pin with common-path pessimism removed, less
  the reference latency, plus the slew correction.
* The input minimum is the earliest arrival at the lane pin, less the late
  clock arrival at the lane's clock pin with common-path pessimism removed,
  less the reference latency.
* The output maximum is the period less the setup uncertainty, plus the
  reference latency, less the time the top allows from the lane's clock pin
  to the lane pin, plus the load correction.
* The output minimum is the hold uncertainty plus the reference latency,
  less the earliest time the top allows from the lane's clock pin to the
  lane pin, plus the load correction.

The slew correction is the largest loss of input slack in the lane when
every input port is driven with the top's worst slew at that pin instead of
the driving cell (up to 669 ps at SS on ``sample_a``). The load correction
is the change of the lane view's clock-to-output delay between the top's
load on the pin and the 10 fF of the lane's constraints. The arithmetic of
the governing corner is listed in the following tables, in ps.

=================  ======  ========  =========  ==========  ======  ========
Input, maximum     Corner  Top side  Reference  Correction  Needed  Budget
=================  ======  ========  =========  ==========  ======  ========
Samples            SS      710.2     238.1      104.4       576.5   650
Micro-operations   SS      797.2     238.1      92.9        651.9   680
Early bank read    SS      1,014.9   238.1      71.1        847.9   875
Carry in           SS      586.3     238.1      70.4        418.7   650
Reset              SS      855.8     238.1      37.7        655.3   685
Scan in            SS      612.2     238.1      43.9        418.0   650
=================  ======  ========  =========  ==========  ======  ========

=================  ===========  ========  =========  ======  ========
Input, minimum     Corner       Top side  Reference  Needed  Budget
=================  ===========  ========  =========  ======  ========
Samples            FF           152.8     123.0      29.8    0
Micro-operations   FF           189.5     123.0      66.5    0
Early bank read    FF           171.7     123.0      48.7    0
Carry in           FF           113.7     123.0      -9.3    -20
Reset              FF           281.1     123.0      158.1   0
Scan in            FF, shift    102.1     123.0      -20.8   -35
=================  ===========  ========  =========  ======  ========

=================  ======  ==========  =========  ==========  ======  ========
Output, maximum    Corner  Top allows  Reference  Correction  Needed  Budget
=================  ======  ==========  =========  ==========  ======  ========
Results            SS      1,032.6     240.8      -1.3        238.6   650
Carry out          SS      491.6       240.8      39.5        820.4   850
Status             SS      800.4       240.8      -3.1        469.0   650
Scan out           SS      917.3       240.8      33.6        388.8   650
=================  ======  ==========  =========  ==========  ======  ========

=================  ===========  ==========  =========  ==========  ======  ========
Output, minimum    Corner       Top allows  Reference  Correction  Needed  Budget
=================  ===========  ==========  =========  ==========  ======  ========
Results            SS           304.3       202.2      -9.6        -103.7  -115
Carry out          SS           250.3       202.2      -21.5       -61.6   -75
Status             FF           132.3       119.7      -11.6       -16.1   -30
Scan out           SS, shift    not split   not split  not split   -16.0   -30
=================  ===========  ==========  =========  ==========  ======  ========

The period is 1,066.7 ps, with 35 ps of setup and 8 ps of hold
uncertainty. The worst input pins are ``u_lane3/sample_b[9]``,
``u_lane3/uop_word[35]``, ``u_lane3/uop_rd_addr[1]``,
``u_lane1/carry_in[50]`` and ``u_lane3/rst_n`` for the maximum. The worst
output pin for the maximum is ``u_lane2/carry_out[1]`` into
``u_carry_network.u_east.column_sum[17]``. At SS the lane's clock pin sees
the late edge at 502.4 ps and the pin switches at 914.5 ps into 22.0 fF.
The top's path then takes 603.2 ps to the register, whose clock arrives at
573.3 ps after the edge, with 35.0 ps of common-path credit, 42.8 ps of
setup and 35 ps of uncertainty, which leaves the top's own slack at
+79.5 ps. The slew correction of a group is its worst port's, which need
not be the worst pin's. In the shift mode the scan output's clock-to-output
edge was not matched to the view, so its figure takes the view's slower
edge at 10 fF with 5% added. Each budget is the needed
figure with 25 ps of margin on the maximum and 10 ps on the minimum,
rounded outward to 5 ps, and then held to the lane sign-off's bounds of at
least 650 ps and at most 0 ps. The margin covers what the figures leave
out: the clock slew at the lane's clock pin, which differs from that of the
driving cell at the lane's clock port, and the view's approximation of the
lane's output stage. The TT corner was not derived, and the lane's
sign-off checks it with the same budgets.

The lane's sign-off slack and constraint checks were then run on the
routed lane of variant ``base_eco`` with the new constraints::

  signoff run signoff/wme_lane.toml --only slack,sdc -j 2 --out LANE_SLACK

The constraint check passed (20 of 20 items) and the slack check failed
with 23 of 36 items passed, so the run ended in SIGNOFF FAIL. The misses by
group are listed in the following table (worst slack in ps).

================  ======  ===========  ===========  ===========
Group             Check   SS           TT           FF
================  ======  ===========  ===========  ===========
Early bank read   setup   -93.8 (12)   -19.7 (1)    +26.4
Carry out         setup   -8.3 (2)     +56.8        +93.5
Carry in          hold    +23.3        +2.4         -9.0 (46)
Results           hold    +72.1        +12.6        -20.6 (32)
Carry out         hold    +27.5        -7.9 (31)    -28.3 (66)
Scan in           hold    -16.6 (1)    -26.5 (4)    -31.4 (4)
================  ======  ===========  ===========  ===========

The number of failing endpoints is given in parentheses, and the shift
mode's hold figures equal the functional ones. The worst setup miss runs
from ``uop_rd_en`` to a clock gate enable in the lane. Most hold misses at
FF follow from one budget for both corners, since the top's hold
requirement is larger at SS than at FF. The budgets stand, and the lane
must be closed to them. The constraints were then set back to
the uniform split of 650 ps and 0 ps, which the signed-off lane was built
with, and the derived budgets stand in the integration notes until a lane
is closed to them.

The functional mode of the same top was then timed flat at SS and FF with
``scripts/flat_timing.tcl`` on the routed lane of variant ``base_eco``, with
the top's sign-off parasitics and the lane's ``6_final.spef``, one session a
corner on one thread each. Its figures are listed in the following table
(slack in ps).

=======  =========  ========  ============  ==========  ==========  =========  =======
Corner   Setup WNS  Hold WNS  Cross setup   Cross hold  Lane setup  Lane hold  Verdict
=======  =========  ========  ============  ==========  ==========  =========  =======
SS       -20.6      +20.4     +51.3         +44.6       +0.7        +22.4      FAIL
FF       +208.5     +3.0      +525.3        +13.9       +468.9      +7.4       PASS
=======  =========  ========  ============  ==========  ==========  =========  =======

The SS session fails on a setup path inside the top, from
``u_carry_network.base[39]`` to ``base[4]`` (-20.6 ps, 112.6 ps in all).
The worst setup path across the boundary runs from
``u_sequencer.uop_rd_addr[1]`` into lane 3's bank read address register,
the early bank read group that needs the largest input budget, and the
worst hold path across it at FF runs from lane 0's ``carry_out[0]``
register to ``u_carry_network.u_west.low_operand[0]``, the pin that sets
the carry-out minimum at FF. Both levels as built meet the boundary
paths flat. This does not yet test the budgets themselves, which needs a
lane closed to them.
