.. ---------------------------------------------------------------------------
.. lane_backend.rst
.. Lane clock tree, routing and first sign-off run
.. ---------------------------------------------------------------------------

=========================================
Lane clock tree, routing and sign-off
=========================================

1 Run
=====

The lane (``RF_DEPTH`` = 12) was taken from placement to GDS on a flow
variant of its own, with six threads, and then judged by sign-off::

  make lane-place VARIANT=backend NUM_CORES=6
  make lane-final VARIANT=backend NUM_CORES=6
  signoff run signoff/wme_lane.toml -j 6 \
    -D results=build/wme_lane/results/asap7/wme_lane/backend \
    --out build/signoff/lane_backend

The clock tree is built from BUFx12 (LVT) with the clock wires estimated on
M5. Timing repair after the tree runs only once the constraints have been read
again with the tree built, so that the port delays count from the mean
register arrival. The four bank clock pins are held off the net while the
tree is built and are then driven by leaf buffers of their own. Figures at
the clock tree and at global routing come from the flow's estimated
parasitics at the slow corner (setup) and both corners (hold). Every figure
rests on the typical-only SRAM model, so all of them are estimates.

2 Bank clocks
=============

The first tree joined every bank clock pin to the leaf that clocks most of the
registers feeding the banks. The address and write-data registers are shared
by all four banks, so the four pins, 25 fF each, landed on one leaf and up to
90 um from it. The hold repair then stopped on the bank inputs, as follows.

::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  final |  0 |  65 |  0 |  +1.9% | -114.178 | -345.580 | u_banks.g_bank[0].u_sram.u_ram/wd_in[17]

Each bank now gets a copy of the nearest ungated leaf's buffer on that leaf's
parent net, placed at its clock pin, so that it sees the arrival of the
registers around it.

3 Clock slew and scan enable
============================

With the banks on their own buffers, the largest clock-pin slew was still
62.6 ps at the slow corner, above the 60 ps clock slew limit, at
``sample_valid_q``. The tree builder had hung 24 registers on inner tree nets
that also drive tree buffers. Each of them is now moved to the nearest leaf
after the tree is built.

Global routing of that run also showed 2,178 slew violations on one net.

::

  scan_enable                           320.00 11822.96 -11502.96 (VIOLATED)

The scan enable port drives every scan flip-flop and clock gate. The
constraints hold it constant in both modes, so repair_design had passed over
it at placement and at global routing. The clock tree stage now lifts the
case analysis for one repair_design, which put 101 buffers on the net, and
reads the constraints again before timing repair.

The clock figures after the tree are listed in the following table for the
three runs (slow corner for late arrival and slew, fast corner for early
arrival).

=============================  ==============  ==============  ==============
Figure                         Shared leaf     Own leaf        Leaves only
=============================  ==============  ==============  ==============
Register latency, slow (ps)    218.5 to 414.7  218.5 to 270.7  233.8 to 270.6
Register skew, slow (ps)       196.2           52.3            36.8
Bank latency, slow (ps)        328.7 to 414.7  261.2 to 262.4  261.2 to 262.4
Largest clock-pin slew (ps)    338.6           62.6            46.7
Largest tree buffer slew (ps)  131.5           52.3            49.2
Setup WNS after repair (ps)    10.2            10.2            10.2
Hold WNS after repair (ps)     -114.0          10.0            9.9
Hold buffers                   65              924             921
=============================  ==============  ==============  ==============

4 Global routing
================

Global routing finished without overflow on any layer, as follows.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              165187         77376           46.84%             0 /  0 /  0
  M3              216523         82842           38.26%             0 /  0 /  0
  M4              168826         38559           22.84%             0 /  0 /  0
  M5              191128         20195           10.57%             0 /  0 /  0
  M6              150024         34579           23.05%             0 /  0 /  0
  Total           891688        253551           28.43%             0 /  0 /  0

Setup at global routing started at -54.4 ps, and repair closed it to +9.7 ps
with no hold, slew, capacitance or fanout violation left.
