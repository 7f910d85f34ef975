.. ---------------------------------------------------------------------------
.. placement.rst
.. First placement of wme_lane and wme_top
.. ---------------------------------------------------------------------------

===============
First placement
===============

1 Lane
======

The lane was placed by ``make lane-place`` with eight threads. The floorplan
drew a core of 125.172 x 69.390 um (die 127.332 x 71.550 um, aspect 1.80) at a
starting utilization of 0.540, with the four banks in two facing pairs against
the north edge and every pin on the south edge. The results at placement are
listed in the following table. Timing is at the slow corner with the
constraints' derates and uncertainty, ideal clocks and placement parasitics.
It rests on the typical-only SRAM model, so it is an estimate.

=============================  ==========
Figure                         Value
=============================  ==========
Instances, taps included       26,492
Cell area (um2)                3,027.8
Utilization after placement    0.557
Worst setup slack (ps)         -170.6
Setup TNS (ps)                 -7,745
Run time, synthesis to views   8 min
=============================  ==========

Every failing path of the first twenty ends at the reciprocal seed registers
(``u_multiplier.u_seed.rows`` and ``slope``). The worst starts at a boundary
sample register and runs through the sample conversion, the operand crossbar
and the seed table, about 30 gates in one cycle. The same path gave -43 ps and
-67 ps on earlier RTL, so the RTL has moved it, not the floorplan. No setup
repair runs at placement, as in the stock flow.

The first complete run stopped in detailed placement on the flow's own supply
check, as follows.

::

  Placement check: place4104/VDD
  Error: detail_place.tcl, 42 placement checks failed: 3104 supply pins, 0 macros, 0 check_setup findings

The 1,552 buffers that repair added had no supply connection, because nothing
in the stock placement steps runs ``global_connect``. The placement report now
connects them before it checks, and the count fell to 0.

2 Top
=====

The top was run past its constraint check from the ORFS steps directly, with a
copy of the top constraints in the build folder that gives the asynchronous
inputs an input delay and the scan, forwarded-clock and lock outputs an output
delay. The floorplan drew a die of 322.488 x 157.140 um (aspect 2.05) at a
starting utilization of 0.539, with a west strip of 55.08 um, an east strip of
6.16 um, an 11.88 um central channel and a 4.43 um middle channel. The power
grid passed its connectivity check on VDD, VSS, VDDPLL and VSSPLL, with 60 core
bumps and 2 PLL bumps.

Detailed placement then stopped on 17 unconstrained endpoints, the 16 lane
scan outputs and ``pll_lock``, which the lane's and the PLL's timing views
drive without a timing arc. The figures below come from that stopped run.

=============================  ==========
Figure                         Value
=============================  ==========
Cell area (um2)                3,523.2
Utilization after placement    0.550
Worst setup slack (ps)         -115.6
Setup TNS (ps)                 -659.5
=============================  ==========

The west-east nets across the central channel, counted from placed pins,
exceed its 571 usable horizontal tracks at three of nine cuts, as listed in
the following table. The floorplan's own estimate, which places each unit at
the centre of its strip and leaves out cells that synthesis named after no
unit, gave at most 174 nets and is too low to judge the channel by.

========  ===========
Cut (um)  Placed nets
========  ===========
75.26     538
112.82    707
120.46    739
163.12    491
185.71    459
207.02    493
244.58    419
252.22    404
294.88    143
========  ===========

3 Open
======

* The top needs the M6 corridor along each lane's channel edge, or a wider
  central channel, before routing.
* The lane misses the -53 ps placement target on the seed path.
* The top constraint check fails on the constraints as committed.
