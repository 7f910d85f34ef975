.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of the implementation runs
.. ---------------------------------------------------------------------------

========
Run list
========

The runs that decided something are listed in the following table, oldest
first. Timing is at the slow corner with 5% derates and 35 ps setup
uncertainty and rests on the kit's typical-only SRAM model, so every figure
is an estimate. Placed rows use ideal clocks and placement parasitics, and
the other stages are described below the table. Area is the standard cell
area.

=====  ========  ==========================  =========  ========  ==========  ========  ===  ==========  ===========================
Level  Stage     Change                      WNS (ps)   TNS (ps)  Hold (ps)   Overflow  DRC  Area (um2)  Record
=====  ========  ==========================  =========  ========  ==========  ========  ===  ==========  ===========================
lane   placed    first run, RF_DEPTH 16      -170.6     -7,745    -16.7       -         -    3,027.8     lane_seed_path.rst
lane   placed    synth -nordff               -9.0       -40.8     -13.5       -         -    3,145.1     lane_seed_path.rst
lane   placed    RF_DEPTH 12                 -28.5      -251.3    -13.0       -         -    2,989.8     lane_seed_path.rst
top    placed    stand-in constraints        -115.6     -659.5    -586.4      -         -    3,523.2     placement.rst
top    placed    constraints checked         -26.5      -368.7    -13.5       -         -    3,504.8     top_placement.rst
top    placed    wider east strip (trial)    +36.2      0.0       -14.2       -         -    -           top_placement.rst
top    placed    scan stitched, routed lane  -26.1      -341.8    -9.2        57,287    -    -           top_backend.rst
top    placed    carry registers fixed       -163.2     -38,230   -17.9       -         -    3,580.4     top_backend.rst
top    clock     tree without balancing      -401.2     -8,489    -522.7      -         -    -           top_backend.rst
top    clock     balanced tree (scratch)     -428.3     -7,832    -506.2      -         -    -           top_backend.rst
top    clock     flow stage, section 7 tree  -428.3     -7,832    -506.2      -         -    -           top_backend.rst
top    clock     skew buffers, repaired      -235.6     -3,510    -304.1      -         -    4,224.3     top_backend.rst
top    route     global route (scratch)      -          -         -           50,557    -    -           top_backend.rst
top    route     M8 open (scratch trial)     -          -         -           864       -    -           top_backend.rst
lane   routed    scan chains, first run      +26.2      0.0       +1.5        0         0    3,229.8     lane_signoff.rst
lane   routed    slew margin 15%             +27.3      0.0       +0.9        0         0    3,230.3     lane_signoff.rst
top    route     corridor 36 um (scratch)    -          -         -           639       -    -           top_backend.rst
top    route     detailed trial (scratch)    -          -         -           656       21   -           top_backend.rst
lane   routed    M6 corridor 36 um           -1.7       -1.7      +3.7        0         0    3,239.6     lane_signoff.rst
top    clock     corridor lanes, repaired    +10.9      0.0       -15.3       -         -    -           top_backend.rst
top    route     corridor lanes (global)     -          -         -           1,249     -    -           top_backend.rst
lane   routed    route margin 20 ps          +12.3      0.0       +4.4        0         0    3,244.6     lane_signoff.rst
top    route     corridor lanes, repaired    -47.6      -6,493    -305.4      1,249     113  -           top_backend.rst
top    clock     street, skew stages (m1)    +14.9      0.0       +17.0       -         -    -           top_backend.rst
top    clock     wide leaves split (m2)      +16.2      0.0       +17.6       -         -    -           top_backend.rst
top    route     street, present lane        +10.6      0.0       -283.9      1,208     24   -           top_backend.rst
top    routed    first sign-off run          -115.6     -8,396    -318.2      1,208     24   4,519.0     top_backend.rst
lane   routed    root-gate clocks, 20 um     +0.8       0.0       +3.6        0         0    3,249.4     closure.rst
top    clock     root gates, reduced state   -12.2      -         +10.4       -         -    -           closure.rst
top    route     M5 open over corridors      +4.6       0.0       -           0         -    -           closure.rst
top    routed    sign-off, root gates        -20.6      -112.6    -52.6       0         0    4,281.7     closure.rst
top    routed    ECO round                   -7.3       -10.5     -51.0       0         0    4,283.7     closure.rst
top    route     west bumps, hold by corner  -109.4     -141.9    -           0         -    -           closure.rst
lane   routed    release build               +2.7       0.0       +4.1        0         0    3,249.4     release_1_0.rst
top    routed    release build, ECO round    -88.4      -         -25.6       0         0    4,296.2     release_1_0.rst
top    routed    r2, latches and scan hold   +8.1       0.0       +1.5        0         0    4,290.8     closure.rst
lane   routed    closing run, ab97867        +3.2       0.0       +4.1        0         0    3,249.4     closure.rst
top    routed    closing run, ab97867        -3.7       -3.7      +0.9        0         0    4,351.3     closure.rst
top    routed    r7, lane views with limit   +9.2       0.0       +0.07       0         0    4,352.9     closure.rst
top    routed    r9, window round            +4.7       0.0       +0.07       0         0    4,353.2     closure.rst
top    routed    closing run d440487         -156.9     -406.3    +3.0        0         0    -           closure.rst
top    routed    restart b96b06a             -29.6      -79.1     -15.9       0         0    -           closure.rst
top    routed    c3 round, stage layers      -          -         -           0         633  -           closure.rst
top    routed    c4, route slew margin 15%   -26.6      -84.1     -20.6       0         0    -           closure.rst
top    routed    c4 round, full route        -62.1      -632.0    -2.0        0         0    -           closure.rst
lane   routed    closing run, feef73d        +3.9       0.0       +4.4        0         0    3,249.4     closure.rst
top    routed    closing run, feef73d        +19.5      0.0       +2.6        0         0    4,282.4     closure.rst
lane   routed    closing run, 43e395b        +2.7       0.0       +4.1        0         0    3,249.4     closure.rst
top    routed    closing run, 43e395b        +2.5       0.0       +3.3        0         0    4,328.9     closure.rst
top    routed    43e395b, hold-margin round  +6.0       0.0       +3.3        0         0    -           closure.rst
lane   routed    closing run, e88a966        +5.7       0.0       +3.8        0         0    3,249.4     closure.rst
top    routed    closing run, e88a966        -6.1       -6.1      +1.1        0         0    4,364.1     closure.rst
top    routed    496ab26 closing round       +13.2      0.0       +1.1        0         0    4,366.5     closure.rst
lane   routed    closing run, 7cbcd50        +5.7       0.0       +3.8        0         0    3,249.4     closure.rst
top    routed    closing run, 7cbcd50        +13.2      0.0       +1.1        0         0    4,366.5     closure.rst
lane   routed    release 1.1, 5d527bd        +5.7       0.0       +3.8        0         0    3,249.4     release_1_1.rst
top    routed    release 1.1, 5d527bd        +13.2      0.0       +1.1        0         0    4,366.5     release_1_1.rst
top    placed    PLL 40 x 30 um, 37c9244     +61.4      0.0       -13.8       -         -    3,377.5     pll_outline.rst
top    placed    shared halos, cb7bae1       +19.3      0.0       -14.2       131       389  3,428.1     pll_site.rst
top    placed    street 6.48 um, 1fc7ec8     +75.7      0.0       -13.7       0         0    3,391.3     pll_site.rst
top    route     1fc7ec8, ECO input          -41.1      -317.5    +1.4        0         0    4,489.3     pll_site.rst
top    route     1fc7ec8, first ECO round    -43.7      -119.3    +1.7        0         0    -           pll_site.rst
top    routed    1fc7ec8, ECO end, 1392955   +2.2       0.0       +1.7        0         0    4,361.4     pll_site.rst
top    routed    1fc7ec8, ECO end, 9f01e81   +1.5       0.0       +1.7        0         0    4,361.7     pll_site.rst
lane   routed    make signoff, 9f01e81       +5.7       0.0       +3.8        0         0    3,249.4     pll_site.rst
=====  ========  ==========================  =========  ========  ==========  ========  ===  ==========  ===========================

The overflow of the scan-stitched top comes from a global route of the placed
database before the clock tree, and the clock-tree row is timed with the
propagated tree before repair. The row with skew buffers is timed after
repair, and its hold is that of the paths between ``clk`` and ``aclk``, which
the repair leaves out. The global route row comes from the global router alone
on the repaired tree of run B of top_backend.rst, since the route stage stops
in pin access. The M8 trial ran on the tree of the first flow-stage run before
repair, with signals on a layer that the floorplan keeps for power. The top's
back-end rows are described in top_backend.rst.

The routed lane rows come from the sign-off run on extracted parasitics
(setup at SS, hold at FF), whose figures ``signoff run --record`` writes to
runs/signoff.csv; that file now holds the run of the lane routed with a
setup margin of 20 ps (lane_signoff.rst, section 8), and the top's first
sign-off run on its routed layout. In that top row, TNS is the sum over the
313 missing endpoints and hold is the worst of every mode and corner (output
hold of the AXI4-Lite outputs in the scan modes at SS); its clock rows give
hold at the slow corner alone after the stage's repair at that corner.

The scratch route rows ran on the base variant's clock-tree database with
trial lane abstracts (top_backend.rst, sections 9.3 and 9.5); the detailed
trial's DRC figure is the router's count in its ninth round, when its time
limit stopped it. The corridor top's clock row is timed after the repair
with both corners loaded, and its hold is that of the slow corner alone
after the one-corner repair.

The top's repaired route row is timed at global routing with both corners
loaded, after the stage's repairs: its TNS is that of the end points, its
hold is the AXI4-Lite slave's, which a session with both corners reads short
(top_backend.rst, section 9.7), and its DRC figure is the detailed router's
count after round 19, when the run was stopped or ended.

The trial with a wider east strip failed the floorplan check (starting
utilization 0.492 against 0.54) and was not kept. Hold is repaired only after
the clock tree, so the hold column is for information.

The release rows are the sign-off runs of release 1.0 (worst setup of
every setup check in the functional mode at SS, worst hold of every mode
and corner). The r2 row is the sign-off run of the top r2, a restart of
the r1 placement with the clock and ECO stages of commit 8df028f. The
closing-run rows are the sign-off runs of ``make signoff`` on commit
ab97867 from an empty build folder, and the r7 row the sign-off run of the
top r7, a restart of the r2 placement with the flow of commit b6818f7.
The r9 row is the sign-off run of r9, r7's final database after the window
round of commit 23e0ec1 and one more repair round. The rows of the closing
run of d440487 and of its restart at b96b06a (same folder, top from the
clock stage on) come from the ECO stage's timing of the routed top before
its first round, with the flow's extraction (hold at SS), since neither run
reached sign-off.

The c3 and c4 rows come from the ECO stage's timing sessions on extracted
parasitics (setup at SS, hold at SS for c4 before its round and at FF after
the full route) and from the router's counts: c3 is the routed top of the
restart at b96b06a, whose first ECO round ran again with the routing
stage's layers and stood at 633 violations; c4 is its clock-stage database
routed again with the routing stage's 15% slew margin (0 violations before
the round; 442 in the round's incremental route), and its full-route row
is that round after the whole top was routed again. The rows of the
closing run of feef73d are sign-off runs on the build of ``make signoff``
from an empty folder: the lane's run of ``make signoff``, and the top's
run with ``--record`` after it, since the run in ``make signoff`` had run
beside the lane's (closure.rst, section 17). The rows of the closing run
of 43e395b are the sign-off runs of its ``make signoff`` from an empty
folder (section 18); its hold-margin row is a fourth ECO round on a copy of
that build, timed in the round's sessions on extracted parasitics.
The rows of the closing run of ``e88a966`` are the sign-off runs of one of
its two ``make signoff`` runs from empty folders (section 19); the
``496ab26`` row is the sign-off run of ``make signoff`` of that commit on
the same build, whose closing ECO round ran on the build's ECO result with
the earlier stages up to date (section 20). The rows of the closing run
of ``7cbcd50`` are the sign-off runs of its ``make signoff`` from an empty
folder (section 21). The rows of release 1.1 are the sign-off runs of
its ``make signoff`` from an empty folder, whose databases equal those of
the closing run of ``7cbcd50`` (release_1_1.rst).

The rows of ``cb7bae1`` and ``1fc7ec8`` are the top laid out with the 40 x
30 um PLL (pll_site.rst). Their placed rows give the global route's overflow
and the detailed router's count of that placement (for ``cb7bae1`` after
eight iterations, when the run was stopped). The route rows come from the
ECO stage's timing on extracted parasitics, setup at SS and hold at FF,
before and after its first round; the stage had not ended when they were
recorded. The rows of ``9f01e81`` are the sign-off runs of its ``make
signoff`` (pll_site.rst, section 11), on the top whose ECO stage ran again
with the mended clone (section 10).

The row of ``37c9244`` is the top placed with the 40 x 30 um PLL, with
ideal clocks and placement parasitics; it failed the floorplan check
(starting utilization 0.430 against 0.54) and went no further.

Other records: synthesis.rst (cell counts and the choice of ``RF_DEPTH``),
units.rst (stage depth of the adder and multiplier), function.rst
(testbench, coverage and mutants).
