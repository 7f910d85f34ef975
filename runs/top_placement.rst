.. ---------------------------------------------------------------------------
.. top_placement.rst
.. Constraint check and placement of wme_top
.. ---------------------------------------------------------------------------

=================
Top placement
=================

1 Constraints
=============

``make top-place`` now runs from the Makefile, with eight threads, through
the constraint check and detailed placement to the floorplan check, which
passed. Synthesis to the floorplan check took 11 minutes on a machine
shared with another flow run. The lane views come from the placed lane at ``RF_DEPTH`` =
12, written by ``make lane-views`` at the slow, typical and fast corners, one
corner a session, from an SDC that drives no clock port.

The first top run had stopped at the constraint check. The PLL control
exceptions ended at macro pins that have no timing check, and the reset
inputs had no clocked arrival. The asynchronous inputs now take an arrival on
their reference clock and are bounded by ``set_max_delay
-ignore_clock_latency`` with no hold check. LOCK has no arc, so its bound
starts from the pin itself, for which the timer warns that LOCK is no valid
start point while it still reports the bounded path to ``pll_lock``. The
forwarded clocks are generated clocks on their ports and have no output delay.
The top's check accepts these cases by name and reason, and fails on any
other finding. It reported the following lines, among others.

::

  Asynchronous start point: u_pll/LOCK, bounded by its set_max_delay
  Asynchronous output: pll_lock, bounded to 1066.7 ps from LOCK
  Forwarded clock port: clk_out, a clock source with no data to time
  Untimed as expected: scan_out[0], lane scan output, tied low in the lane until its chains are stitched
  Constraint check passed with the listed untimed endpoints

Its report lists 2 SDC messages, 20 ``check_setup`` lines (the count line,
``pll_lock``, the two forwarded clocks and the 16 lane scan outputs) and 0
unexplained findings. Read with the SDC of the first top run, the same check
left ``pll_lock`` unexplained and failed. The early sign-off run
(``scripts/check_early.sh``) gave SIGNOFF PARTIAL on both levels, with no
failed check.

2 Worst paths
=============

The first placement missed by 115.6 ps on the paths from the lock term of the
handshake outputs (stage 6 of the lock synchronizer) to the AXI4-Lite ready
and valid outputs and to ``out_valid``. That term rises only at root edge 7
after lock, while those handshake registers are held low, so these paths are
now false paths with their reason in the SDC. ``in_ready`` can rise at that
edge and stays timed.

The worst path is now ``out_ready`` to the egress write pointer and the
egress clock-gate enables (-26.5 ps). ``out_ready`` enters the egress logic
without a register, so its 533 ps budget leaves 498 ps for the pin buffer,
the wire from the east edge and the pointer logic.

3 Central channel
=================

West-east nets are counted at each cut from the placed pins, against 570
usable horizontal tracks (M2, M4 and M6 over the channel less 2 um, less 25%).
The cuts lie at the ends of the lane pin groups. The over-capacity cuts of
this run lie at the end of the micro-operation pins and the start of the
carry pins of the west lanes. Of the 784 nets at the worst cut, 319 reach
the lanes' carry pins or carry-network registers and 364 join only cells
that synthesis named after no unit. The east carry column and the carry
context state were placed west of their pins.

The cause is the egress buffer. Its 2,242 registers (817 um2) do not fit the
5.5 um east strip, so they fill the east half of the channel and push the east
carry column west. A trial sized the east strip for them (9.45 um) and put
each carry column's registers in a region under its lanes' carry pins. The
placer ignored the regions (the west column's registers spread from 49 to
190 um against a region from 121 to 162 um), but the wider strip alone
brought the worst cut down from 784 to 635 nets and the worst setup slack to
+36.2 ps. It also lowered the starting utilization to 0.492, which the
floorplan check fails against its 0.54. Narrowing the west strip to make up
the area left the AXI4-Lite pins no room on the south edge, and the floorplan
stopped there. The floorplan script therefore stays as it was, and the
channel still exceeds its tracks.

4 Figures
=========

The figures of the runs are listed in the following table. The first run is
the one of the first placement record, with a stand-in SDC and the lane at
``RF_DEPTH`` = 16. Timing is at the
slow corner with ideal clocks and placement parasitics. It rests on the
typical-only SRAM model, so every figure is an estimate.

===================================  ==============  ==============  ===============
Figure                               First run       This run        East strip trial
===================================  ==============  ==============  ===============
Die (um)                             322.5 x 157.1   322.7 x 157.7   326.6 x 157.7
Aspect                               2.05            2.05            2.07
West, east strip (um)                55.08, 6.16     55.08, 5.51     55.08, 9.45
Central, middle channel (um)         11.88, 4.43     11.88, 4.48     11.88, 4.48
Starting utilization                 0.539           0.539           0.492
Utilization after placement          0.550           0.551           0.496
Worst setup slack (ps)               -115.6          -26.5           +36.2
Setup TNS (ps)                       -659.5          -368.7          0.0
Worst hold slack, ideal clocks (ps)  -586.4          -13.5           -14.2
Worst cut, nets against tracks       739 / 571       784 / 570       635 / 570
===================================  ==============  ==============  ===============

The placed nets at each cut of this run are listed in the following table.

========  ===========
Cut (um)  Placed nets
========  ===========
75.32     651
112.99    784
120.65    776
163.44    471
186.11    473
207.51    497
245.18    428
252.85    414
295.63    146
========  ===========

The placed top and the placed lane are drawn in ``wme_top_place.png`` and
``wme_lane_place.png`` beside this record, by ``scripts/layout_picture.py``.
Macros are grey, and the registers of each unit have a colour of their own
(egress blue, carry network orange, aligner green, sequencer red). Cells that
synthesis named after no unit are dark grey.

5 Open
======

* The channel needs more horizontal tracks or less traffic. An M6 corridor
  along each lane's channel edge needs the lane's grid and routing to keep
  M6 free there and its abstract to leave that band open. A smaller egress
  buffer, or a lower starting utilization for the top, would let the egress
  stay in the east strip.
* The false paths from the lock term rest on the reset sequence after lock.
  They are not proved formally. The assertion ``lock_ok_rise_quiet`` in
  ``wme_top`` checks the condition in every testbench run (all pass), and it
  failed the ``pll`` run on a copy whose AXI4-Lite read-ready register resets
  high.
* Hold is not repaired at placement, and the forwarded clocks' arrival
  against the port registers is a figure of the built tree.
