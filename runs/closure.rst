.. ---------------------------------------------------------------------------
.. closure.rst
.. Closure runs on the root-gate clocks and open corridors
.. ---------------------------------------------------------------------------

==========================================
Closure on the root-gate clocks
==========================================

1 Runs
======

Both levels were rebuilt from an empty build folder with the default
variant, the lane on eight threads and the top on nine::

  make lane-views NUM_CORES=8
  make top-final NUM_CORES=9 -o lane-views
  signoff run signoff/wme_lane.toml -j 3 --record -D results=build/wme_lane/results/asap7/wme_lane/base_eco
  signoff run signoff/wme_top.toml -j 8 --record -D results=build/wme_top/results/asap7/wme_top/base \
    -D lane_results=build/wme_lane/results/asap7/wme_lane/base_eco

The lane comes from commit b45709d. Its ECO report stage ran with the script
of that commit, while the script was being rewritten in the checkout, so the
lane's views were written with ``-o lane-eco``. The top comes from commit
f3782cf, on that lane's views, and was given ``-o lane-views`` for the same
reason. Every timing figure rests on the kit's typical-only SRAM model, so
all of them are estimates, and figures before sign-off use estimated or
global-route parasitics.

2 Lane
======

The lane's clock stage now splits every clock leaf wider than 20 um and
moves registers from inner tree nets onto leaves (53 registers, 6 leaves
split with 23 driver copies). The register-file leaf that read 67.9 ps at TT
on the earlier lane is among those split. Global routing ended with no
overflow and detailed routing with no violation. The ECO report on extracted
parasitics read::

  before  setup     0.8 ps  tns       0.0 ps  hold     4.3 ps
  changed_nets  0

The first sign-off run failed only because the pending row for the clock
slew no longer matched a miss. With the row removed, the second run gave::

  PASS  clocks       11 of 11 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS wme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off lines are kept in excerpts/wme_lane_signoff.txt. The figures
against the earlier lane are listed in the following table.

================================  ==================  ==================
Figure                            Lane c4             Lane base
================================  ==================  ==================
Worst clock-pin slew at TT        67.9 ps (6 pins)    30.2 ps
Setup at SS, extracted            +12.3 ps            +0.8 ps
Hold at FF, extracted             +4.4 ps             +3.6 ps
Cell area                         3,244.6 um2         3,249.4 um2
Verdict                           SIGNOFF OPEN        SIGNOFF PASS
================================  ==================  ==================

Setup is met by less than a picosecond and hold by 3.6 ps. Flat timing
reads hold inside a block a few picoseconds worse than the block alone, so
the lane leaves the top little room there.

3 Top global routing
====================

The earlier top ended global routing with 1,208 overflow (M6 798), almost
all at x 100 to 130 um, around the west lanes' carry and micro-operation
pins. The router halves a layer's capacity over a macro whose obstruction
covers the layer below, and the lane's abstract covered M5 over the whole
lane, so the router saw 3 of the 8 M6 tracks per cell over the corridors. The
lane's abstract now leaves M5 open over the corridor, from 1 um above its
pin edge to 36 um, and the top closes M5 there with an obstruction of its
own, which the router does not count against M6. The top also no longer
routes ``uop_word[59:54]`` to the lanes, which read none of those bits (24
nets fewer through the channel). The router's resources and the result are
listed in the following table.

==========================  ================  ================
Figure                      Top m2            Top base
==========================  ================  ================
M6 resource (router units)  not recorded      593,209
Overflow after routing      1,208             0
Extra iterations            10 (not cleared)  5
Setup after repair          +10.6 ps          +4.6 ps
Hold buffers in the stage   not recorded      680
==========================  ================  ================

The router's last congestion report::

  M6                593209        168581           28.42%             0 /  0 /  0
  Total            2263515        610993           26.99%             0 /  0 /  0

4 Top clock tree
================

The top's clock stage built both trees behind the two root gates and
balanced them to one insertion delay. Its report reads::

  clk registers              slow   558.5 to   807.3  fast   266.5 to   391.7  slew   43.2
  aclk registers             slow   605.7 to   612.8  fast   286.9 to   290.0  slew   22.1
  root_gate_enable_setup_ps   293.6
  aclk_gate_enable_setup_ps   414.0
  wide_leaves_split          29 with 82 driver copies at 20 um
  early_leaf_buffers        282 to 561.0 ps
  aclk_mean_arrival_ps        406.9 to   610.5 against 605.3 with 6 buffers

The aclk chain took six buffers, against 48 allowed. The scan stitch now
treats the two root gates as separate domains: chain 19 passes from the 91
``aclk`` flip-flops to the ``clk`` flip-flops through one lock-up latch, and
the four chains hold 1,233 flip-flops each with 5 lock-up latches. The
clock stage's repair with both corners loaded added 5,307 hold buffers, and
the sessions of one corner each added 42 (SS) and 1,050 (FF).

5 First sign-off of the routed top
==================================

Detailed routing ended with no violation after the first iterations
(10,560, 1,849 and down to 0). The sign-off run on the routed top gave
SIGNOFF FAIL with 22 checks passing. Routing, DRC and LVS are clean, and
their failures were only pending rows that no longer matched a miss, as
were those of the functional hold, the scan-mode output hold, the clock
slew and the VDD drop. The misses of the earlier structure between ``aclk``
and ``clk`` (R18) are gone in every mode. The figures against the first
routed top are listed in the following table.

====================================  ======================  ======================
Figure                                Top m2                  Top base
====================================  ======================  ======================
Routing, DRC, LVS                     24 markers, 4 shorts    clean
Setup, func SS                        -115.6 ps (313)         -20.6 ps (21)
Hold, func FF                         -2.0 ps                 +3.4 ps
Hold, shift and capture SS            -258.5 ps (136)         -52.6 ps (2, rst_n)
Output hold, scan modes               -318.2 ps (39)          met
Clock slew at TT                      81.2 ps                 40.1 ps
Port registers off their mean         58, up to 199.8 ps      1, 56.3 ps
Slew over 320 ps at SS                149 pins                82 pins
IR drop VDD / VSS                     2.38% / 2.34%           1.59% / 2.06%
Verdict                               SIGNOFF OPEN (21)       SIGNOFF FAIL (22)
====================================  ======================  ======================

The remaining setup miss lies inside the carry network (``base[39]`` to
``base[4]``), which the route stage repaired with global-route parasitics
only. The scan-mode hold miss runs from ``rst_n`` to the core reset
synchronizer's first stage, which the scan modes time as data on
``scan_clk`` and the flow repairs in the functional mode only. The one port
register off its mean is the lock-up latch ``scan_lockup_19_4`` at a
``scan_out`` port, 3 ps over the limit. The VSS drop lies at the west edge
(6.2, 122.6 um), 38 um from the nearest VSS bump, since the VSS rows of the
bump map started one pitch in from the edge.

6 ECO stage
===========

The earlier ECO round extracted parasitics in the session that then routed
and wrote the database. Extraction re-encodes every signal wire and drops
the router's patch shapes (M2 patches of the lane went from 31,910 to 0),
which is where the 309,242 violations at the start of its detailed routing
and the missing M2 wire ends in the GDS came from. Extraction now runs only
in timing sessions of one corner that never write the database, and the
repair session reads their parasitics, removes the wires of the nets whose
pins changed or moved and routes only those. On a trial copy of the lane,
with the uncertainty raised so that the round had misses to repair, the
result kept every M2 shape in its GDS (123,887 in the database and the GDS)
and passed sign-off's routing, DRC, LVS and slack checks. The lane of
section 2 had nothing to repair (no changed net).

On the routed top of section 5 the round read::

  before slow  setup   -20.6 ps  tns    -112.6 ps  hold    20.4 ps  hold_tns       0.0 ps  slew 82  cap 0
  before fast  setup   204.4 ps  tns       0.0 ps  hold     3.4 ps  hold_tns       0.0 ps  slew 0  cap 0
  changed_nets  77
  cells         added 8  resized 28  removed 0  moved 0
  router_violations  0
  after  slow  setup    -7.3 ps  tns     -10.5 ps  hold    20.4 ps  hold_tns       0.0 ps  slew 36  cap 0
  after  fast  setup   204.5 ps  tns       0.0 ps  hold     3.5 ps  hold_tns       0.0 ps  slew 0  cap 0

Its repair session estimated the changed nets from placement and saw
+0.2 ps, and extraction afterwards read -7.3 ps. One round does not close
setup, and the stage does not repeat it. The ECO ran on a copy of the
routed top as flow variant ``r1`` (``make top-eco-final VARIANT=r1
-o top-final -o lane-views``), since the default variant was being rebuilt.

7 Sign-off after the ECO round
==============================

The sign-off run on the top's ECO variant (``-D results=...r1_eco``) gave::

  OPEN  electrical   14 of 17 items passed
  OPEN  slack        50 of 56 items passed
  OPEN  clocks       15 of 16 items passed
  OPEN  ir           3 of 4 items passed
  SIGNOFF OPEN wme_top (not signed off): 25 passed; open: ir, slack, clocks, electrical

Routing, DRC and LVS pass on the rerouted nets, and every remaining miss is
a pending item. The sign-off lines are kept in excerpts/wme_top_signoff.txt.
The misses are listed in the following table.

=========================  ==============================  ===========================================
Item                       Figure                          Cause
=========================  ==============================  ===========================================
setup/func/SS              -7.3 ps, 2 endpoints            one ECO round, changed nets estimated from
                                                           placement
hold/shift, hold/capture   -51.0 ps (SS), -47.0 ps (FF)    ``rst_n`` to the core reset synchronizer,
                                                           data on ``scan_clk`` in the scan modes,
                                                           repaired in no stage
port_skew/func/SS/clk      56.8 ps against 53.3 ps         lock-up latch at ``scan_out[19]`` on a
                                                           late leaf
slew, SS                   36 pins, up to 373 ps           long routed nets after one round
drop/VSS                   2.06% against 2%                west edge, 38 um from a VSS bump
=========================  ==============================  ===========================================

``make signoff-checks`` with this top and the signed-off lane passed every
check it runs: outline, pin sides, the PLL keep-out, the SLVT share, the IR
drop over both levels (VSS 0.91% in the lane and 2.06% at the top, 2.97%
against 3%; VDD 2.24%; VDDPLL 1.28% and VSSPLL 0.72% against 2%) and the
spread of the two trees (the ``aclk`` registers' mean arrival 32.1 ps before
that of the ``clk`` registers at SS, against 53.3 ps). The clock-path slew
checks are N/A, since no SDC sets a clock-path transition limit. Its lines
are kept in excerpts/project_checks.txt.

Flat timing (``make flat-timing``) on the same top and the signed-off lane
ran every mode and corner of the sign-off configuration and failed only on
the misses above: func SS setup -7.3 ps inside the top, and hold from
``rst_n`` in the shift and capture modes (-50.5 ps at SS, -41.9 ps at FF).
Every path across the levels meets timing, the worst at +51.6 ps (setup,
SS, into lane 3's bank read address) and +14.0 ps (hold, FF, from lane 0's
``carry_out[0]``). The forwarded clocks arrive 47.4 ps (``clk_out``) and
101.5 ps (``aclk_out``) after their registers' mean at SS, and 30.0 and
54.4 ps at FF. Set against the slack of the port groups they serve, from an
OpenSTA session of its own on the sign-off layout and parasitics, the least
left is 3.2 ps (``in_valid`` setup at SS) and 7.6 ps (AXI4-Lite output hold
at FF), so finding R8 is met (integration notes, section 4). The flat run's
lines are kept in excerpts/flat_timing.txt.

``make handoff VARIANT=r1`` then wrote the hand-off views from the same
two databases in 5 min 47 s and ended with ``handoff: PASS`` (27 files:
the top GDS with the four lanes merged and the PLL cell left empty, LEF,
Liberty and SPEF of both levels at SS, TT and FF, netlists, SDC of each
mode, the PLL's views and the manifest, kept in
excerpts/handoff_manifest.txt).

8 Rebuild with the west-edge bumps
==================================

The bump map was then changed so that the VSS rows start at the west edge,
and the top was rebuilt from its floorplan. The bumps are pins of the
top, and the placement changed with them: 146 registers were moved onto
leaves instead of 45, and 143 early-leaf buffers were added instead of 282.
The clock stage's repair with both corners loaded then stopped at the
buffer limit::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 5652 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

with scan-input hold misses of 82 ps left in the egress buffer. With both
corners loaded, the generated ``aclk`` takes the slow corner's latency at
the fast corner, and such a session is not how sign-off times hold. The
clock stage now repairs setup only, and hold is repaired in the sessions of
one corner that follow. That build added 1,701 hold buffers at SS and 2,034
at FF (3,735 against 6,399), ended global routing with no overflow and
detailed routing with no violation, but its setup fell: -100.7 ps after
the hold repair at SS, -109.4 ps at ``scan_out[17]`` after the route
stage's repair, and -72.7 ps in the final report. It has not been through
the ECO stage or a full sign-off. Sign-off's IR check alone on it
(``--only ir``) reads::

  drop/VSS pass 1.5174 % (at most 2), 10.6 mV at u_lane0 (120.015, 118.773)
  drop/VDD pass 1.5924 % (at most 2), 11.1 mV at u_lane0 (120.015, 119.157)

so the west-edge bumps take the VSS drop from 2.06% to 1.52%.

The ECO stage on this top (``make top-eco-final -o top-final -o
lane-views``) did not help. Its report reads::

  before slow  setup   -72.7 ps  tns     -97.2 ps  hold    18.1 ps  hold_tns       0.0 ps  slew 51  cap 0
  changed_nets  61
  rerouted_untouched_nets  1
  router_violations  365
  after  slow  setup   -73.0 ps  tns     -73.0 ps  hold    18.1 ps  hold_tns       0.0 ps  slew 24  cap 0

The worst path, into ``scan_out[17]``, was not repaired, and detailed
routing of the changed nets stopped at 365 violations (271 shorts), almost
all in the west strip at x 5 to 30 um on the repaired ``sample_data`` nets
and their new buffers, where the aligner SRAMs' pins crowd. The stage
reports router violations but does not fail on them. This top was not
signed off.

A stage hash was also found blind. The hash of a stage's settings passes
them to ``echo`` in single quotes, and the top's finishing settings hold
quotes of their own around ``fakeram.*|wme_pll``, whose pipe sent the
settings, and with them the route stage's hash, to a command that did not
exist. The top's final stage was therefore taken as up to date after its
route had changed. The quotes are now stripped before the hash.

9 Closing-run flow and placement that does not repeat
======================================================

For the closing run the top's flow went back to that of the top r1 of
sections 5 to 7: the clock stage's repair with both corners loaded, and the
bump map without the west VSS column in the floorplan. The rebuild of
section 8 had shown that the bump pins reach the global placer: from a
floorplan that differed only in those pins, 22,044 of 26,600 cells were
placed elsewhere. The west VSS column is therefore added after the ECO
stage (``flow/wme_top/bumps_west.tcl``), where only the power grid reads
it; on the routed top r1 it adds 3 pads (VSS 48 to 51) and sign-off's IR
check alone reads::

  drop/VSS  1.5176 % (at most 2), 10.6 mV at u_lane0 (120.015, 118.773)
  drop/VDD  1.5926 % (at most 2), 11.1 mV at u_lane0 (120.015, 119.157)

so the pending row of the VSS drop was removed. The flow's threads were
fixed per level (lane 8, top 9, top ECO 6), the counts of the r1 builds.

The closing run did not repeat r1. Its top floorplan was byte-identical to
that of r1 (``2_floorplan.odb``), and after scan stitching every instance
stood where it stood in r1, yet global placement put 22,001 of 26,557 cells
elsewhere. The lane differed in the same way (same netlist and floorplan,
different global placement and routing). Global placement does not repeat
from one build to the next here, so r1 was one sample of it, and the top's
setup after routing reads very differently between samples:

==========================  =============  =============  =============
Top build                   r1             r3             closing run
==========================  =============  =============  =============
Setup after routing, SS     -20.6 ps       -72.7 ps       -94.2 ps
Worst endpoint              carry network  scan_out[17]   scan_out[17]
Setup after one ECO round   -7.3 ps        -73.0 ps       -94.0 ps
==========================  =============  =============  =============

The closing run's worst path runs from ``scan_lockup_17_1``, the lock-up
latch at the end of chain 17, to ``scan_out[17]``. The latch opens at the
falling edge, so its path has half a cycle, and its clock comes from a
clock gate's tree whose other registers lie elsewhere, through four
long-wire buffers, the last wire at 219 ps of slew::

  1349.31 v wire3436/Y (BUFx4f_ASAP7_75t_L)
  1420.66 v wire3435/A (BUFx12f_ASAP7_75t_L)      slew 219.26, wire 71.35
  1469.43 v scan_lockup_17_1/CLK (DLLx3_ASAP7_75t_L)

That is 936 ps after the falling edge at the PLL pin, where the clk
registers arrive from 544 to 723 ps. The ECO round resizes data cells and
cannot move a clock pin, so it left the path as it was. The same structure
put the latch at ``scan_out[19]`` 56.8 ps off the port-register mean on r1.

10 Second attempts
==================

Three changes were tried on copies of the routed top r1, restarted from the
stage that each changes (flow variants ``r1b`` and ``r2``, with ``-o
top-place`` or ``-o top-final``).

*End-of-chain latches on the nearest ungated leaf.* The clock stage now
holds the lock-up latches at ``scan_out`` ports off the tree, as it does the
SRAM clock pins and the forwarded-clock port buffers, and feeds each from a
copy of the nearest ungated leaf driver of its clock's root placed at its
pin (``flow/wme_top/clock.tcl``). In the scan modes ``test_mode`` opens
every clock gate, so the latch sees the same edges; in the functional mode
it passes its flip-flop's held output. Two latches are held on the top
(``scan_lockup_19_4`` and ``scan_lockup_18_2``, whose outputs reach a port);
each now hangs on a leaf buffer of its own from ``clknet_3_5_0_net311_regs``.

*Hold repair in the scan modes.* A session of one corner each reads the
shift mode's sign-off constraints and repairs hold
(``flow/wme_top/hold_mode.tcl``). Read as written, the constraints hold
the clock gates' enables at 1, and the timer then passes no clock edge
through the gates: the session found no hold miss at all, since every
register behind a gate was unclocked. The constraints are therefore read
with their case analysis on ``test_mode`` and ``scan_enable`` left out,
which times the shift and the capture paths at once, and with
``::clock_tree_built`` set, so that the tester's port delays count from the
mean register arrival measured through the gates (without it the reference
pin was taken before the clocks were propagated, and ``rst_n`` read
-649 ps). On r1's clock-tree database that session reads ``rst_n`` at
-33.7 ps and ``axi_rst_n`` at -43.7 ps at SS. On r2 it added 26 buffers at
SS (-43.8 to +10.4 ps) and 9 at FF (-12.7 to +10.0 ps).

*ECO margins and a second round.* The ECO round's repair judges the nets
that it changes by placement estimates, which read 7.5 ps of setup and up
to 53 ps of slew better than the routed result. It now aims 15 ps of setup
and 10% of slew beyond the limits (``ECO_SETUP_MARGIN``,
``ECO_SLEW_MARGIN``), runs a second time on the first round's extracted
result, and fails when its router ends with violations. The reports read:

=====================================  ==============  ===============
Figure (ECO extraction, SS)            r1b (r1 tree)   r2 (new tree)
=====================================  ==============  ===============
Before                                 -20.6 ps, 82    -35.9 ps, 69
After round 1 (setup, slew pins)       +7.3 ps, 4      -6.2 ps, 13
Changed nets, round 1                  184             267
After round 2                          stopped         +8.1 ps, 7
Changed nets, round 2                  15              27
Router violations, round 2             9               0
Hold SS / FF after                     20.6 / 4.2 ps   13.9 / 1.5 ps
=====================================  ==============  ===============

On r1b the second round's router stopped on a pin without access point
(DRT-1231) on ``scan_enable``'s tree, removed that net's wires as the stage
does and ended at 9 violations (two cut spacing on V5, two metal spacing
to the rails, one short to VDD on M3, four end-of-line on M2), so the stage
failed, as it now must. On r2 both rounds routed clean. A third round on
r2 (``r5``, stopped before its router ended) found the 49 slew misses of
its 10% margin and reported them repaired with no cell resized or added,
and one setup repair resized one cell; it was not kept.

The top r2 was then finished (fill, the west VSS bumps, GDS) and signed off
with the pending list of commit ``8df028f`` (``signoff run
signoff/wme_top.toml -j 8 --record``, lines in
excerpts/wme_top_r2_signoff.txt)::

  OPEN  electrical   9 of 17 items passed, 303 s
  PASS  slack        56 of 56 items passed, 305 s
  PASS  clocks       16 of 16 items passed, 565 s
  PASS  ir           4 of 4 items passed, 700 s
  PASS  drc          3 of 3 items passed, 1359 s
  SIGNOFF OPEN wme_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ======================  ======================
Figure                                 Release 1.0 top         Top r2
=====================================  ======================  ======================
Setup, func SS                         -42.7 ps                +8.1 ps
Output setup, func SS (scan_out[17])   -88.4 ps                +78.5 ps
Hold, func SS / FF                     +11.2 / +3.8 ps         +13.9 / +1.5 ps
Hold, shift and capture                -25.6 ps (rst_n)        met (+13.9 / +1.5 ps)
Port registers off their mean          280.7 ps (3 of 276)     46.7 ps (0 of 276)
Clock-pin slew at TT                   42.7 ps                 45.9 ps
Slew over 320 ps at SS                 26 pins, up to 364 ps   7 pins, up to 354 ps
IR drop VDD / VSS                      1.59% / 1.52%           1.59% / 1.52%
Routing, DRC, LVS                      clean                   clean
Verdict                                SIGNOFF FAIL            SIGNOFF OPEN
=====================================  ======================  ======================

Flat timing of the top r2 with the lanes (``make flat-timing``, lines in
excerpts/flat_timing_r2.txt) passed in every mode and corner: setup
+0.7 ps at SS inside the top, hold +1.1 ps at FF, and across the levels
+47.0 ps (setup) and +3.6 ps (hold, from the east carry network into
lane 2's ``carry_in``). ``make signoff-checks`` on it passed (VDD 2.24% and
VSS 2.43% over both levels, ``aclk`` 34.5 ps before ``clk`` at SS, the PLL
keep-out clean).

The scan shift and capture simulation of the top r2 with its lanes
(``tests/scan/run.sh top``, 24 min) ended ``SCAN PASS`` over 20 chains and
13,512 flip-flops, with the end latches on their new clock leaves.
``make handoff VARIANT=r2`` wrote the hand-off views of the top r2 and its
lane (``handoff: PASS``, 27 files, 5 min 50 s).

The two worst of the seven slew pins (354 ps) are the two loads of one
net, ``net11296``, which a ``wire`` repeater (BUFx12f) drives along a long
route; the other five were not traced. The ECO repair session estimates
the nets that it would change from placement, so a net whose route runs
far around its pins' box reads short there; this is the likely reason why
repair_design counted the misses as repaired without a move, but it was
not confirmed. A repeater placed by script along the routed net is the
next step. The top r2 was built on the lane of commit
``b45709d``, since it restarts from the placement of r1, which was built on
that lane's views.

11 Slew at the lane pins
========================

The seven slew pins of the top r2 were the only ones that its sign-off
saw, but not the only slow edges. The lane's timing views come from
``write_timing_model``, which writes no slew limit, so a lane pin has none:
the top's repair stages and its sign-off never judged the slew at which a
top net reaches a lane. Flat timing of the top r2 with its lanes, with a
new count of pins over their Liberty limit (``scripts/flat_timing.tcl``),
finds the lane cells just behind those pins over the limit (func, SS)::

  flat_timing: 148 pins inside the lanes over their slew limit, worst u_lane3/hold6195/A at 581.83 ps
  flat_timing: func SS FAIL

so the flat timing PASS of section 10 stands only for setup and hold. The
worst net, ``net2573``, runs 238 um from a BUFx3 in the north-west corner
to ``u_lane3/sample_b[8]`` (131 um on M2, 75 um on M3); its extracted
resistance (29.5 ohm/um) and capacitance (0.173 fF/um) match the estimates
that repair uses, so the net was left because no limit applied at its end.
The sample and micro-operation nets to the east lanes account for most of
the 148.

Fixes, in the flow of this section's commit:

* The lane's views carry the kit's ``default_max_transition`` (320 ps at
  every corner, ``scripts/write_views.tcl``), so that the top's repair and
  its sign-off read the lane pins against it.
* Flat timing fails on any pin inside a lane over its limit, and counts
  those of the top, which the top's sign-off judges.
* A third ECO round (``flow/lib/eco_slew.tcl``) keeps the extracted
  parasitics and resizes each driver whose own output is over the limit,
  aiming 1% below it, since repair_design re-estimates each net it visits
  from placement. On the top r2 it resized the 8 drivers in that band; the
  five over 320 ps came to 217 to 248 ps on the same parasitics::

    resize  _34220_/Y    INVx2_ASAP7_75t_R -> INVx3_ASAP7_75t_R    329.5 ->   227.8 ps
    resize  place2994/Y  BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R    320.9 ->   219.0 ps

  Loads over the limit behind a driver that meets it are wire-limited and
  are listed, not repaired: on r2 the two pins of ``net11296``, a 131 um M2
  run from the channel between lanes 0 and 2 to the east strip, over lane
  2, where no repeater can stand.

A rule of twice the width on M2 to M7 for such wire-limited nets was tried
first (flow variant r6, 83 nets of the top r2). Detailed routing had 14,335
violations at 70% of its first pass after 50 minutes, where the repair
rounds of r2 ended their whole first pass with 422, so the run was stopped
and the rule taken out.

12 Closing run of commit ab97867
================================

``make signoff`` ran on a fresh clone of commit ``ab97867`` (the flow of
``8df028f``) with an empty build folder, from 09:18. The lane reached its
views at 10:10 and the top its ECO variant at 12:25; both sign-off runs had
ended by 13:00. The lane's views of this commit carry no slew limit
(section 11), so its top sign-off judged no lane pin.

The placement differs from every earlier one, again. The top came out of
routing at -5.5 ps (SS) and the two ECO rounds gave -10.1 and -3.7 ps with
10 and 6 slew pins over, on 0 router violations. The verdicts::

  SIGNOFF PASS wme_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL wme_top (not signed off): 26 passed; failed: slack, clocks; open: electrical; ...
  fail setup/func/SS: -0.003724 ns (at least 0), scan_lockup_19_3/Q to u_egress.out_data[2]$_DFFE_PP_/SI; 1 of 11039 endpoints miss
  fail port_skew/func/SS/clk: 0.1856 ns (at most 0.053335), scan_lockup_16_0/CLK at 0.4311, mean 0.6167; 2 of 276 port registers over
  fail slew/func/SS: 6 pins over; worst place2651/Y 0.3267 ns (at most 0.32), _34220_/Y 0.3256 ns (at most 0.32)

``make signoff`` took 4 h 34 min (GNU time), with the restart r7 of
section 13 and its sign-off running beside it, and exited with an error,
since two of its steps failed (``signoff: failed: signoff_top
flat_timing``). The scan shift and capture simulations passed at both
levels, the four-state simulation passed (200 samples), the layout checks
passed, and ``make handoff`` wrote its 27 files. Flat timing failed at
func SS only, on the sign-off's setup path (-3.7 ps); across the levels it
read +50.1 ps for setup and +15.1 ps for hold.

Flat timing of the same databases with the present script, which counts
pins over their slew limit across the levels, finds 142 lane cells over it
at SS (up to 715.7 ps at ``u_lane3/hold6196/A``) and 23 to 29 at TT and FF
(excerpts/closing_ab97867_flat_slew.txt): the closing run's top has the
flaw of section 11, which its sign-off could not see.

The lane passes as it did in release 1.0 (setup +3.2 ps, hold +4.1 ps).
The top's setup miss is a shift path from a lock-up latch into the egress
buffer, and its port-register window fails on ``scan_lockup_16_0``, a
lock-up latch inside chain 16 that arrives 185.6 ps before the mean. It is
not one of the two end-of-chain latches that the clock stage hangs on the
ungated tree (``scan_lockup_19_4`` and ``scan_lockup_18_2`` in this run as
in r1). Section 15 traces it: it is the end latch of chain 16, which the
clock stage missed behind two buffers. The slew pins
are drivers over the limit by up to 6.7 ps, which the slew round of
section 11 resizes, since it came after this commit.

13 Top r7: the present flow on the placement of r2
==================================================

The flow of section 11 (lane views with the kit's slew limit, the slew
round) was run from the placement of the top r2 (flow variant r7, ``make -o
top-place``), with the lane of commit ``b45709d`` and its views written
again by the present ``write_views.tcl``. The views differ from those of r2
by the one ``default_max_transition`` line each.

With the lane pins now limited, repair after global routing buffered the
long nets into the east lanes::

  r2: [INFO RSZ-0034] Found 79 slew violations.  [INFO RSZ-0038] Inserted 9 buffers in 43 nets.
  r7: [INFO RSZ-0034] Found 41 slew violations.  [INFO RSZ-0038] Inserted 70 buffers in 41 nets.

The ECO rounds, each timed in sessions of one corner on the extracted
layout, gave:

=====================  ==============  ==============  ==============  ==============
ECO report (SS)        Routed          Round 1         Round 2         Slew round
=====================  ==============  ==============  ==============  ==============
Setup                  -24.1 ps        -0.8 ps         +9.2 ps         +9.2 ps
Hold (SS / FF)         -6.6 / +0.4 ps  -0.5 / +0.1 ps  +0.7 / +0.1 ps  +0.7 / +0.1 ps
Pins over 320 ps       21              0               0               0
Router violations      -               0               0               no net changed
=====================  ==============  ==============  ==============  ==============

Sign-off of the top r7 (``signoff run signoff/wme_top.toml``, lane views of
r7) passed every check but two::

  FAIL  electrical   fail pending/slew/*: nothing fails under the pending row wme_top:electrical:slew/*: remove the row
  FAIL  clocks       fail port_skew/func/SS/clk: 0.055458 ns (at most 0.053335), u_egress.credit_return$_SDFF_PN0_/CLK at 0.5718, mean 0.6273; 1 of 276 port registers over
  SIGNOFF FAIL wme_top (not signed off): 28 passed; failed: clocks, electrical; ...

Setup is +9.2 ps at SS and hold +0.07 ps at FF; no pin is over its slew
limit, the lane pins included; DRC, LVS and IR drop pass. The slew row was
taken out of the pending list, and the port-register window entered it.
Flat timing of r7 with its lanes passed in every mode and corner (setup
+0.7 ps at SS, hold +0.3 ps at FF, across the levels +34.7 ps and +6.1 ps),
with no lane pin over its slew limit. Its own extraction puts one top pin
0.09 ps over (``place3008/A``, 320.09 ps), which the top's sign-off reads
within the limit.

The port-register window misses by 2.2 ps on one register. A step in the
last ECO round that delays early port registers by a buffer at their clock
pin was written and run on r7. On the flow's extracted timing it found no
``clk`` port register outside the window (277 registers, mean 649.8 ps); a
probe on the same database put the egress credit register 34.0 ps before
the mean of the 363 port registers of both clocks (611.0 against 645.1 ps),
where sign-off reads 55.5 ps. The two measures differ by more than the
miss, the cause was not found, and the step was not kept.

With the window in the pending list, the sign-off run with ``--record``
gave::

  SIGNOFF OPEN wme_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The scan shift and capture simulation of the top r7 with its lanes passed
(20 chains, 13,512 flip-flops, 36,128 shifted bits without a mismatch).

14 Port-register window and top r9
==================================

The window check takes each register's clock arrival as the mean of its
early and late arrival, and compares the port registers with the mean of
every register of the clock. The step of section 13 took the late arrival
alone and the mean of the port registers. A session with the sign-off's
libraries, layout, parasitics and functional constraints, one corner
loaded, reads at the egress credit register::

  min {clk default rise} 5.326114549397687e-10
  max {clk default rise} 6.110268402359509e-10
  mean 627.2767422078686

The mean of 532.6 and 611.0 ps is 571.8 ps, 55.5 ps before the mean of
627.3 ps, which is the sign-off's figure. The late arrival alone puts the
register 34.0 ps early, against a port-register mean of 645.1 ps. The
flow's extraction and the sign-off's parasitics are the same file apart
from its date line, so the two measures differed only in the arrival and
the mean that they took.

``flow/lib/port_window.tcl`` now measures the window as described, and
the ECO stage has a window round (``eco_window.tcl``) after the first
repair round, so that the second repair round sees the new arrivals. At
the slow corner alone, it gives each port register that arrives more than
the window less 10 ps before its clock's mean a chain of BUFx2 cells at its
clock pin, one for each 15 ps missing. Late registers are listed only.
After the last round, ``window_report.tcl`` writes the window of each
clock at SS and FF into the ECO report.

The round was run on the final ECO database of r7 (flow variant r9), with
one repair round after it, since r7's rounds had already run. The rounds
on r9 gave:

========================  ==============  ==============  ==============
ECO report                r7 final        Window round    Repair round
========================  ==============  ==============  ==============
Setup (SS)                +9.2 ps         +9.2 ps         +4.7 ps
Hold (SS / FF)            +0.7 / +0.1 ps  +0.7 / +0.1 ps  +0.7 / +0.1 ps
Cells added               -               4               0
Router violations         -               0               0
========================  ==============  ==============  ==============

The repair round swapped pins on two nets, whose new routes cost 4.5 ps.
The window round delayed four registers::

  delayed  u_egress.credit_return$_SDFF_PN0_/CLK                        clk     571.8 ps   -55.5 ps, 1 stages
  delayed  u_carry_network.context_previous[1][20]$_DFFE_PP_/CLK        clk     575.1 ps   -52.2 ps, 1 stages
  delayed  u_egress.skid_valid$_SDFF_PN0_/CLK                           clk     583.4 ps   -43.9 ps, 1 stages
  delayed  u_aligner.pending[2]$_SDFF_PN0_/CLK                          clk     583.8 ps   -43.5 ps, 1 stages
  window slow clk  277 registers  mean  627.3 ps  early  -42.1 ps u_egress.out_tag[1]$_SDFFE_PN0P_/CLK  late  +30.8 ps scan_lockup_17_1/CLK  limit 53.3 ps
  window fast clk  277 registers  mean  360.4 ps  early  -25.6 ps u_clock_reset.u_lock_sync.stages[6]$_DFF_PN0_/CLK  late  +17.2 ps u_egress.out_data[69]$_DFFE_PP_/CLK  limit 53.3 ps

Sign-off of r9 with the pending list of section 13 failed only on the
window's pending row, under which nothing failed any more::

  FAIL  clocks       16 of 17 items passed, 637 s
          fail pending/port_skew/func/SS/clk: nothing fails under the pending row wme_top:clocks:port_skew/func/SS/clk: remove the row
  SIGNOFF FAIL wme_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The row was removed, and the sign-off run of r9 with ``--record`` then
gave::

  PASS  clocks       16 of 16 items passed, 441 s
  SIGNOFF PASS wme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It reads the window at 42.1 ps (``u_egress.out_tag[1]``), which is the
window report's figure, with setup +4.7 ps at SS and hold +0.07 ps at FF.
Its mutant run drew the prefix-adder mutant of section 13 again, and the
case ``mul_carries`` caught it (function.rst). runs/signoff.csv now holds
the figures of this run (excerpts/wme_top_r9_signoff.txt).

The project's scripts on r9 and its lanes (the lane of variant
``base_eco`` of commit ``b45709d``, signed off to SIGNOFF PASS with its
views written again) gave:

=========================  ======  ==================================================
Script                     Result  Figures
=========================  ======  ==================================================
Scan shift and capture     PASS    20 chains, 13,512 flip-flops, 36,128 bits, 0 mismatches
Flat timing                PASS    setup +0.7 ps (SS), hold +0.3 ps (FF); across the levels +34.7 ps and +6.1 ps; no lane pin over its slew limit
Layout checks              PASS    outline, pin sides, PLL keep-out, SLVT share, IR drop, clock spread; clock slew N/A
Hand-off views             PASS    27 files (``make handoff VARIANT=r9``)
=========================  ======  ==================================================

The layout checks ran with the lane's floorplan and final database of
``b45709d``, the lane's sign-off run of those views and the top's sign-off
run of r9 (excerpts/project_checks_r9.txt and flat_timing_r9.txt). The four-state simulation
was not run on r9. Flat timing's own extraction
puts one top pin over the limit at SS, as on r7, which the top's sign-off
reads within it.

r9 is a restart on r7's final database, so the order of its rounds
differs from the flow's, where the window round comes between the first
and the second repair round.

15 Closing run of the present flow
==================================

``make signoff`` was started on a fresh clone of ``d440487`` with an empty
build folder. The lane came out as in the closing run of ``ab97867``
(setup +3.2 ps at SS, hold +4.6 ps at FF after its ECO round), and its
views now carry the kit's slew limit. The top's first ECO round left
-156.9 ps at SS on one path::

  Startpoint: scan_lockup_17_1 (negative level-sensitive latch clocked by clk)
  Endpoint: scan_out[17] (output port clocked by clk)
     1    9.4  106.0   70.9 1241.9 v _35824_/GCLK (ICGx1_ASAP7_75t_R)
     1    0.7   18.1  131.7 1572.8 v wire4321/Y (BUFx6f_ASAP7_75t_L)
                18.1    0.1 1572.9 v scan_lockup_17_1/CLK (DLLx3_ASAP7_75t_L)
                            -147.4   slack (VIOLATED)

(on the routed database before the round). The lock-up latch at the end of
chain 17 hung on the gated branch of its last flip-flop, 1,040 ps after the
falling edge. The clock stage takes an end latch off the tree only where its
output reaches scan_out directly or through one buffer, and placement repair
had put two between this latch and its port. Only two of the four end
latches were found in this run, as in the earlier ones. The placed
database of the closing run of ``ab97867`` shows the same cause for its
window miss (section 12): ``scan_lockup_16_0`` is the end latch of chain
16 there, behind two buffers, and chain 17's latch is behind four::

  scan_out[16] <- output493:BUFx2_ASAP7_75t_R <- place2910:BUFx2_ASAP7_75t_R <- scan_lockup_16_0:DLLx2_ASAP7_75t_R
  scan_out[17] <- place1465:BUFx5_ASAP7_75t_R <- wire3523:BUFx12f_ASAP7_75t_R <- wire3524:BUFx12f_ASAP7_75t_R <- wire3525:BUFx12f_ASAP7_75t_R <- scan_lockup_17_1:DLLx3_ASAP7_75t_R

The run was stopped in the second ECO round, after 2 h.

The clock stage now follows any run of buffers from a latch to scan_out
(``5558fbc``), and checks the count against the top's own chains, found by
walking each scan_out port back through its buffers: ports 16 to 19 come
from the four top chains, ports 0 to 15 from the lanes (``8a4f421``). With
the old reach (a session that ran the stage's latch search on this
placement with one buffer allowed) it fails::

  Error: so3.tcl, 6 found 2 lock-up latches held for 4 top scan chains

The run was started again in the same folder and clone, brought to the new
commit with ``git pull``. Every stage whose inputs were unchanged was kept:
the lane to its views and the top through placement, all built from the
empty folder at ``d440487``. The top's clock stage then stopped in hold
repair::

  [INFO RSZ-0032] Inserted 5798 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

r7 had needed 5,313 buffers there. The cap went from the default 20% of
the cells to 30% (``b96b06a``), since the core is about 9% filled by cell
area, and the run was started again; ``signoff.sh`` meanwhile runs its
steps side by side (``fa3a28f``). The clock stage then inserted 5,904 hold
buffers.

The top then routed with 0 violations (setup -29.6 ps at SS, hold -15.9
ps, 31 slew pins before its ECO rounds). The first ECO round repaired 41
cells into 111 nets and estimated +18.0 ps, but its incremental detailed
routing stopped improving at the fourth of 20 iterations::

  [INFO DRT-0199]   Number of violations = 2096.
  [INFO DRT-0199]   Number of violations = 698.
  [INFO DRT-0199]   Number of violations = 632.
  [INFO DRT-0199]   Number of violations = 631.

Of the 631 markers (446 shorts, 125 end-of-line keep-outs), 492 lie in
the central channel (y 60 to 100 um) and 78 along the die's north edge,
mostly on M2 to M4. The stage fails on router violations, so ``make
signoff`` ended there (``top-eco``, exit status 2).

The ECO rounds were then made to repeat a detailed-routing pass that ends
with violations up to twice, with the wires of every signal net named in a
marker removed and routed again from its guides (``f9b98d5``). The ECO code
is shared with the lane, so the change makes the lane's ECO stage stale,
and with the lane views every top stage from the constraint check on,
placement included. A closing run of it did not fit in the session. The
top's ECO stage was instead run on this routed top (flow variant c3: the
routed database of the closing run's top, with the lane and views of the
same run).

The second pass routed the 265 signal nets of the markers again from their
guides and ended where the first had::

  ECO: wires of 265 nets in 631 router violations removed, routed again
  [INFO DRT-0199]   Number of violations = 2680.
  [INFO DRT-0199]   Number of violations = 681.
  [INFO DRT-0199]   Number of violations = 633.
  [INFO DRT-0199]   Number of violations = 631.

Its 631 markers have the same boxes as those of the first pass, so the
router alone is not the cause. Many markers pair nets that the round
made: the 33 shorts between ``net12076`` and ``net12868``, for example, lie
every 4 um on M2 along the die's north edge (y 156.8 um), on two nets that
each run 131 um from a new BUFx12f at x 54 um (``wire12079``,
``wire12871``) to x 185 um, beside the north lanes. The round's
``repair_design`` inserted 36 such buffers into 37 nets over the slew
limit. The likely cause is that the incremental global route gave these
long nets guides with too few tracks, in the north strip and the central
channel; its congestion was not read. The third pass was
stopped, and the change was taken out again (``0d1fa8c``), so that the ECO
code is that of ``b96b06a`` again. The next fix belongs in the round's
repair and incremental global route (the long nets' layers and path across
the lanes, and a check of the incremental route's overflow), not in the
router. The report lines of the three runs are kept in
excerpts/closing_d440487.txt.

16 Open
=======

* No ``make signoff`` of the present flow has completed (section 15). The
  top's SIGNOFF PASS stands on the restart r9 (section 14), whose order of
  ECO rounds differs from the flow's.
* The top's first ECO round on the closing run's placement leaves 631
  router violations, many on long nets of its slew repair, which a second
  routing pass from the same guides does not remove (section 15).
* The window round delays early port registers only; a late one is listed
  and left.
* The top's clock stage inserts about 5,900 hold buffers, with the cap
  raised to 30% of the cells.
* Wire-limited slew pins are listed by the slew round, not repaired (none
  on r9).
* Lane partition budgets: derived from the routed top and recorded in the
  integration notes; the present lane misses them and has not been rebuilt
  against them.
* Capture with unknown SRAM read data (1,232 flip-flops reachable); no
  test-mode block exists.
* Both lane mutants that survive sign-off's mutant run are equivalent where
  the lane stands in the top: the adder's sticky mutant by proof
  (``tests/mutants/sticky_equiv.sh``), ``sample_valid_q`` stuck at 1 by
  argument (the slot named by the held sample already holds it). Cases
  ``add_limits`` and ``slot_reads`` exercise both and do not catch them.
* The case ``mul_carries`` covers the carry into bit 35 of the top's
  prefix-adder survivor of r7; the carries into bits 43 and 51 and the tie
  at bit 27 have no directed case.
