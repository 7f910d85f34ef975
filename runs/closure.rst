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

9 Open
======

* Top setup at SS (-7.3 ps) and 36 slew misses after one ECO round; a
  second round, or a repair session that estimates the changed nets from
  their new routes, is the next step. The ECO stage must also fail when its
  router ends with violations (365 on the rebuilt top of section 8) and
  keep repair buffers out of the crowded west strip.
* Hold from ``rst_n`` to the core reset synchronizer in the scan modes
  (-51.0 ps), which no stage repairs, since the flow repairs hold under the
  functional constraints only.
* The lock-up latch at ``scan_out[19]`` (3.5 ps over the port-register
  window).
* Top VSS drop 2.06% on the signed top; the west-edge bumps of the present
  flow read 1.52% on their own top, which is not yet signed off and whose
  setup is worse.
* Lane partition budgets: derived from the routed top and recorded in the
  integration notes; the present lane misses them and has not been rebuilt
  against them.
* Capture with unknown SRAM read data (1,232 flip-flops reachable); no
  test-mode block exists.
