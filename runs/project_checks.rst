.. ---------------------------------------------------------------------------
.. project_checks.rst
.. Layout target checks and their first runs
.. ---------------------------------------------------------------------------

==========================
Layout target checks
==========================

1 Checks
========

The layout targets that sign-off does not measure are held by the scripts in
scripts/signoff/, which ``make signoff-checks`` (scripts/signoff.mk) runs on
both levels. Each script prints its figures, writes one report under
``build/checks/VARIANT/`` and exits nonzero on a miss and on anything it
cannot read. The target runs every check, prints one line per check and
fails after the last one if any failed. The checks and their limits are
listed in the following table. The limits are those of Baalbek-WME Waveform
Math Engine, section 9, and Baalbek-WME Integration Notes, section 6.

============  ==========  ==============================================================
Check         Level       Target
============  ==========  ==============================================================
outline       lane, top   starting utilization 0.54 within 0.01, final utilization
                          (a figure), aspect 1.7 to 2.3 west to east at the top, the
                          four channels between the lanes at most 12 um
pin_sides     lane, top   every signal pin on its edge (top: ingress west, egress east,
                          the rest south), lane sample pins at the west end and result
                          pins at the east end
pll_keep_out  top         no instance within 5 um of the PLL, no wire, via or supply
                          shape of another net on M1 to M5 over it, VDDPLL and VSSPLL on
                          their own nets and bumps and within the PLL's area
slvt_share    lane, top,  at most 25% SLVT cells, the chip counting each lane instance
              chip        with the lane's cells
ir_drop       both        VDD and VSS drop of the lane plus that of the top at most 3%,
                          VDDPLL and VSSPLL at most 2%
clock_slew    lane, top   slew at every clock network pin within the SDC's
                          ``set_max_transition -clock_path``, at every mode and corner
============  ==========  ==============================================================

The final utilization leaves out taps, end caps, fillers and macros, as the
starting one does, and counts over the core less every macro and its halo.
The SLVT share counts logic cells, so fillers, taps and macros are left out.
The cell in the PLL halo may be any instance, fillers and taps included.

The ir_drop check reads the items ``drop/NET`` of the ir check in each
level's sign-off report. That check analyses every supply net that feeds a
cell or macro, from its bump pins, so it covers VDDPLL and VSSPLL at the 3 mW
that the top's limits give the PLL. A missing report, a report without the
ir check or a net, and an item in another form are failures.

The clock_slew check reads the SDCs of every mode in the level's sign-off
configuration and the files that they source. Where none sets a clock-path
limit, it reports N/A. Otherwise it times each limited mode at each of its
corners in a session of its own, on sign-off's final netlist and extracted
parasitics (``layout/final.v``, ``parasitics/CORNER.spef``), with the kit's
Liberty of that corner and each macro's view, and compares the slew at every
pin that carries a clock (tree buffers and inverters, clock gates,
multiplexers, register and SRAM clock pins) with the smallest limit of its
clocks. A rise or fall limit is compared with the larger of the two slews.

2 Run on the current layouts
============================

The checks were run on the routed lane of the ``backend`` variant and on the
placed top, which stands in for the top's final database until it is routed,
as follows.

::

  make -f Makefile -f scripts/signoff.mk signoff-checks \
    LANE_RESULTS=build/wme_lane/results/asap7/wme_lane/backend \
    TOP_FINAL_ODB=build/wme_top/results/asap7/wme_top/base/3_place.odb \
    LANE_SIGNOFF=build/signoff/lane_backend

The summary read as follows (the ir_drop line is shortened).

::

  outline_lane     PASS
  outline_top      PASS
  pin_sides_lane   PASS
  pin_sides_top    PASS
  pll_keep_out     PASS
  slvt_share       PASS
  ir_drop          FAIL   cannot run: no readable sign-off report at .../lane_backend/report.json
  clock_slew_lane  N/A    no SDC of any mode limits the clock-path slew (set_max_transition -clock_path)
  clock_slew_top   N/A    no SDC of any mode limits the clock-path slew (set_max_transition -clock_path)
  signoff-checks: FAIL (ir_drop )

The figures are listed in the following table. The top's final figures come
from the placed database, so its final utilization and its halo and routing
results hold for placement only.

=======================================  ==============  ========================
Figure                                   Lane (routed)   Top (placed)
=======================================  ==============  ========================
Starting utilization                     0.540           0.539
Final utilization                        0.581           0.551
Final cell area (um2)                    3,189.7         3,504.8
Die (um)                                 127.71 x 71.82  322.65 x 157.68
Aspect                                   1.78            2.05
Channels between lanes (um)              -               11.88, 11.88, 4.48, 4.48
Signal pins, on the wrong edge           303, 0          427, 0
Sample pins end, result pins start (um)  17.63, 108.78   -
Instances in the PLL halo                -               0
Shapes on M1 to M5 over the PLL          -               0
Bumps of VDDPLL, VSSPLL                  -               1, 1
Logic cells, SLVT cells                  26,324, 0       23,300, 0
=======================================  ==============  ========================

Over the chip, with four lanes, 128,596 logic cells are placed and none is
SLVT. The ir_drop check failed because the lane's sign-off folder of the
``backend`` variant holds no report, and no other sign-off report of either
level holds the ir check. The drop that sign-off's solver logged for the
lane's VDD in that folder was 0.53%, which the check does not read.

3 Bad inputs

Each check was run once on an input made to fail it, under
``build/checks/demo/``. The results are listed in the following table.

============  ===============================================================  ==============================================
Check         Input                                                            Result
============  ===============================================================  ==============================================
outline       placed top with ``u_lane2`` and ``u_lane3`` moved 10 um east     FAIL (exit 1), both vertical channels 14.48 um
outline       floorplan database missing                                       FAIL (exit 2), cannot run
pin_sides     placed top with ``s_axi_awvalid`` moved to the north edge        FAIL (exit 1), 1 pin on the wrong edge
pll_keep_out  placed top with an inverter moved into the halo, an M3 signal    FAIL (exit 1), 1 instance in the halo,
              wire and an M4 VDD strap across the PLL                          2 shapes on M1 to M5
slvt_share    routed lane with every third LVT logic cell swapped to its       FAIL (exit 1), lane 29.7% (7,809 of
              SLVT twin                                                        26,324), chip 24.3%
ir_drop       lane report without the ir check                                 FAIL (exit 2), cannot run
ir_drop       made-up drops: lane VDD 0.53%, top VDD 2.6%, VDDPLL 2.4%         FAIL (exit 1), VDD 3.13%, VDDPLL 2.40%
ir_drop       made-up report whose VDDPLL item has another form                FAIL (exit 2), unparsed item
clock_slew    lane functional SDC with a clock-path limit of 40 ps on ``clk``  FAIL (exit 1), 55 pins over at SS, 1 at
                                                                               TT, 0 at FF
============  ===============================================================  ==============================================

The same made-up ir report with the top's VDD and VSS at 1.9% and the PLL
rails at 0.4% passed, which shows that the items are read and added. The
clock-path run at 40 ps measured 3,073 clock pins of the routed lane in each
corner. The worst was ``sample_valid_q`` at 48.5 ps (SS), 40.7 ps (TT) and
37.3 ps (FF). With the limit at 60 ps, no pin was over it at any corner.

4 Open
======

* The top is not routed, so the routing part of pll_keep_out has run only on
  the placed top and on the made-up wire. Signal wires may reach the PLL's M5
  pins within the pin shape and one wire width, and whether the router stays
  inside that allowance is not yet known.
* ir_drop fails until both levels have a sign-off report with the ir check.
* clock_slew reads sign-off's netlist and parasitics, so it runs only after
  the level's sign-off run. The SDCs set no clock-path limit yet.
* Decap cells, if a flow adds them, count as logic cells in the utilization
  and the SLVT share.
