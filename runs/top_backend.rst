.. ---------------------------------------------------------------------------
.. top_backend.rst
.. Top clock tree and central channel, first back-end runs
.. ---------------------------------------------------------------------------

=========================================
Top clock tree and central channel
=========================================

1 Runs
======

The top was taken through placement and the clock tree on a flow variant of
its own, with eight threads, against the routed lane of the same variant::

  make lane-views VARIANT=backend NUM_CORES=8
  make top-cts VARIANT=backend NUM_CORES=8 -o lane-views

The lane views were written once, from the routed lane, before the scan stitch
was added to the lane's placement stage. That change makes the routed lane
out of date for make, so the top runs were given ``-o lane-views`` and used
the views on disk. No run reached routing, so no GDS, final report or sign-off
run exists, and the forwarded-clock figures of the integration notes remain
open. Every figure rests on the typical-only SRAM model and on estimated
parasitics, so all of them are estimates.

2 Lane views
============

``make lane-views`` now writes the lane's LEF and Liberty from its routed
database and the SPEF of its final report, one corner a session, with the
clocks propagated. The views' SDC sets no driving cell on ``clk``. The clock
figures of the views are listed in the following table.

=================================================  ==============  ==============
Figure                                             Slow            Fast
=================================================  ==============  ==============
``clk`` insertion, min to max rise (ps)            179.7 to 227.4  107.1 to 136.1
``result_valid`` clock-to-output, placed view      217.5           111.6
``result_valid`` clock-to-output, routed view      385.7           217.4
=================================================  ==============  ==============

The figures are at the smallest load of the table. The placed view had ideal
clocks, so its arcs leave out the lane's insertion delay of about 170 ps at
the slow corner.

3 Central channel
=================

The first placement of the backend variant (scan stitched) gave a worst
setup slack of -26.1 ps and 798 nets at the busiest cut of the central
channel, against 570 usable tracks. After a later RTL change the same
floorplan gave -19.8 ps and 795 nets (27,926 instances, 3,488.3 um2 of
cells, utilization 0.549). Global routing of the first placement, before the
clock tree, ended after 50 extra iterations and 52 minutes with overflow, as
follows.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              262136        175805           67.07%             7 /  1 / 34790
  M3              343775        242031           70.40%             1 /  5 / 10878
  M4              264141        130573           49.43%             7 /  1 / 6497
  M6              228948         76324           33.34%             4 /  0 / 1608
  Total          1597459        763215           47.78%            20 / 11 / 57287

The clock net (1,294 pins) and ``scan_enable`` (5,153 pins) are not yet
buffered at that point, so the figure overstates. The congestion report puts
1,144 of the horizontal overflow in the central channel and 23,534 of the
overflow over the lanes, where the report gives no capacity in either
direction, although the lanes leave M7 open. At the busiest cut (120.65
um, the start of the west lanes' carry pins) the placed nets were counted by
what they join: 297 join only unnamed logic, 202 are lane ``carry_in`` and
``carry_out`` pins whose other end lies west of the cut, 135 are carry-network
registers, 64 are ``uop_word`` and 51 are sample pins.

Two fixes were tried at placement, and neither was kept.

* Each carry column's registers in an exclusive region under its lanes' carry
  pins. The global placer did not converge (``[ERROR GPL-0305] RePlAce
  diverged during gradient descent``), with the overflow of both regions
  fixed at 1.33 from the start.
* Each carry column's 268 and 270 registers fixed by the floorplan script in
  the channel under the carry pins, in the order of the lane pins they serve.
  Tap insertion kept clear of them, but the busiest cut rose from 798 to 941
  nets and the worst setup slack fell to -163.2 ps (TNS -38,230 ps), because
  the carry logic that the registers join stayed west of the cut (295 nets of
  the west column's registers crossed it).

The channel therefore still exceeds its tracks, and detailed routing was not
started.

4 Clock tree
============

The clock tree stage holds these pins off the clock nets while the tree is
built, and connects them after it:

* the three SRAM clock pins and the two forwarded-clock port buffers, each
  on a leaf buffer of its own at the pin, copied from the nearest leaf;
* the ``aclk`` divider register, on the root net after the root gate;
* the four lane ``clk`` pins, on a branch of BUFx12 cells from the root gate
  to the centre of the four pins (one buffer in this run, at 180.0, 78.8 um).

The tree builder then crashed in its latency balancing in every run, with the
lanes on the tree and without them, and with the forwarded generated clocks
removed, as follows.

::

  [INFO CTS-0033] Balancing latency for clock clk
  Signal 11 received
   2# odb::dbBTerm::getBBox() in /usr/local/bin/openroad.bin
   3# cts::LatencyBalancer::balanceLatencies(int) in /usr/local/bin/openroad.bin
   5# cts::TritonCTS::balanceMacroRegisterLatencies() in /usr/local/bin/openroad.bin

With ``-no_insertion_delay -balance_levels`` the tree is built, but the gated
branches are not balanced against the rest. Its figures before timing repair
are listed in the following table (placement parasitics, slow corner for late
arrival and slew, fast corner for early arrival).

=====================================  ==============  ==============
Figure                                 Slow (ps)       Fast (ps)
=====================================  ==============  ==============
``clk`` register arrival               137.8 to 708.9  68.6 to 372.1
``clk`` mean register arrival          534.9           -
``aclk`` register arrival              696.2 to 788.5  338.4 to 382.0
Lane ``clk`` pin arrival               314.3 to 315.2  161.1 to 161.9
SRAM clock pin arrival                 468.7 to 495.9  237.9 to 258.8
``clk_out`` port buffer output         554.9           272.5
``aclk_out`` port buffer output        778.5           370.4
Largest register clock-pin slew        184.8           -
Largest lane clock-pin slew            130.7           -
Worst setup slack                      -401.2          -
Worst hold slack                       -522.7          -
=====================================  ==============  ==============

The worst setup paths end at the enables of the inferred clock gates
(``_37314_/ENA``), and the worst hold path at ``u_clock_reset.axi_reset_n``,
which the lock synchronizer launches from the short ``root_clk`` tree. Hold
repair found 5,157 endpoints and stopped at the buffer limit (``RSZ-0060``)
in one run, and the tree was not kept. The lane branch drives 70 um to each
lane pin from one buffer and breaks the 60 ps clock slew limit, and the lane
registers (pin arrival plus 180 to 227 ps inside the lane) land at about 500
to 540 ps, near the top registers' mean only by chance.

5 Figures
=========

The figures of the runs are listed in the following table.

===========================  ============  ==============  ==============
Figure                       Placed        Carry fixed     Clock tree
===========================  ============  ==============  ==============
Worst setup slack (ps)       -19.8         -163.2          -401.2
Setup TNS (ps)               -247.3        -38,230.3       -8,489.1
Worst hold slack (ps)        -9.3          -17.9           -522.7
Busiest cut, nets            795           941             -
Global route overflow        57,287        -               -
Cell area (um2)              3,488.3       3,580.4         -
===========================  ============  ==============  ==============

6 Open
======

* The tree builder's crash has to be avoided before the gated branches can be
  balanced. In scratch sessions on the placed database it crashed the same
  way with ``scan_clk`` taken off both test multiplexers, with ``REF_CLK``
  taken off the PLL, and with ``ref_clk``, ``clk_out`` and ``aclk_out``
  deleted, so the port that it reads is not yet known.
* The lane branch needs more buffers along its trunk and a delay that lands
  the lane registers on the top registers' mean, and the lock synchronizer
  must be clocked at the arrival of the registers that it resets.
* The router sees no vertical capacity over the lanes, where only M7 is
  open to the top. The cause is not found yet.
* The central channel needs fewer west-east nets. The carry logic has to move
  with its registers, which needs a placement that holds whole units in
  place, or an M6 corridor along each lane's channel edge.
* No layout picture of a final database, no sign-off run and no forwarded
  clock arrival from a sign-off timing run exist yet.

7 Clock tree crash and routing capacity
=======================================

This attempt worked in scratch sessions on the placed database of the
backend variant (lane views on disk, eight threads or fewer) and changed the
clock-tree and routing settings of the top. No flow stage was run with the
new settings, so every figure below comes from a scratch session, with
placement parasitics and the typical-only SRAM model, and is an estimate.

7.1 Tree builder crash
----------------------

The PLL's ``CLK_OUT`` pin is declared ``USE CLOCK`` in its LEF. The database
takes such a pin for a clock input, so the root net ``pll_clk`` has no
driver in its eyes. The tree builder skips that net (``CTS-0122``), and its
latency balancing then asks the root net for a port that does not exist and
stops with signal 11 in ``dbBTerm::getBBox``. That is why the crash stood
with or without the lanes, ``scan_clk`` and the generated clocks. The clock
tree stage now declares the pin a plain signal while the tree is built and a
clock again afterwards. With that alone, the stock settings (latency
balancing on) build the tree, the lanes' ``clk`` pins included.

7.2 Routing capacity over the lanes
-----------------------------------

The global router closes the top routing layer over any macro whose
obstructions reach the layer below it. The lane abstract covers M1 to M6,
and M7 was the top layer, so M7 had no capacity over the four lanes. Naming
M8 as the top layer with no capacity (``global_route.tcl``) opens M7 and
keeps signals off M8. ``detail_route.tcl`` sets M2 to M7 again for detailed
routing. The router's resources on M7 are listed in the following table.

==================================  ==========  ==========
M7 resources                        Original    Derated
==================================  ==========  ==========
M7 on top (previous runs)           308,226     209,185
M8 on top with no capacity          630,710     449,588
M7 on top, PDN straps removed       377,660     254,715
==================================  ==========  ==========

The lanes leave no horizontal layer to the top, so M7 over them serves only
north-south wires. Every west-east net still crosses in the central channel.

7.3 Clock tree figures
----------------------

The tree settings now keep the latency balancing, cluster clock gates within
40 um, buffer every clock wire longer than 40 um after the tree, and join
the ``aclk`` divider to the root net after the move of registers off inner
tree nets (before, that move took the divider to a leaf and ``aclk`` came
one insertion delay late). The figures of the last scratch run are listed in
the following table (slow corner for late arrival and slew, fast corner for
early arrival, before timing repair).

=====================================  ==============  ==============
Figure                                 Slow (ps)       Fast (ps)
=====================================  ==============  ==============
``clk`` register arrival               372.3 to 844.8  173.9 to 407.7
``clk`` mean register arrival          642.9           -
``aclk`` register arrival              811.0 to 821.2  373.8 to 376.5
``aclk`` mean register arrival         636.3           -
Lane ``clk`` pin arrival               506.7 to 543.6  236.5 to 260.0
SRAM clock pin arrival                 606.1 to 688.1  289.9 to 329.9
``clk_out`` port buffer input          723.6           339.1
Largest register clock-pin slew        50.5            -
Largest lane clock-pin slew            43.4            -
Largest tree-cell input slew           63.6            -
Worst setup slack                      -428.3          -
Worst hold slack                       -506.2          -
=====================================  ==============  ==============

With the lanes' insertion delay of 179.7 to 227.4 ps, the lane registers
land at about 686 to 771 ps against the top's mean of 643 ps. In an earlier
run of the same settings, 90% of the ``clk`` registers lay between 625 and
743 ps. The earliest are the seven lock-synchronizer stages on the root net
ahead of the root gate (315 to 372 ps), and the latest are egress registers
whose leaf buffers were legalized far outside the full east strip. The tree
cell above the limit is the ``aclk`` test multiplexer's output (an
``AO22x1``).

The worst setup path runs from ``out_ready`` to the enable of an egress clock
gate, which is clocked near the root while the port delay counts from the
registers' mean arrival. The worst hold path runs from the lock synchronizer
to ``u_clock_reset.axi_reset_n``. Neither has been repaired, since no tree
stage with timing repair was run in this attempt.

7.4 Open
--------

* The tree stage with these settings, timing repair and a global route of its
  result have not been run. A global route of an earlier tree of this
  attempt, with M7 open, still had overflow after 15 extra iterations and
  about 25 minutes, when it began to take the clock nets' non-default rules
  off to reduce congestion, and it was stopped without a final report.
* The clock gates in the egress and the lock synchronizer need the arrival of
  the registers around them: clock gates below a leaf level, and hold
  buffers on the few paths from the synchronizer.
* The central channel still carries about 800 west-east nets at its busiest
  cut against 570 usable tracks, so the detailed route was not started.
