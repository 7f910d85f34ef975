.. ---------------------------------------------------------------------------
.. release_1_0.rst
.. Release 1.0: the closing make signoff from an empty build folder
.. ---------------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 is commit ``2c82945``. **The block is not signed off**: the
lane gives SIGNOFF PASS, the top SIGNOFF FAIL, and the release bars fail at
the top. Every timing figure rests on the kit's typical-only SRAM model, so
all of them are estimates.

1 Commands
==========

On a fresh clone of the release commit, with an empty build folder::

  make signoff
  signoff run signoff/wme_lane.toml --release -j 3 --out build/signoff/wme_lane_release \
    -D results=build/wme_lane/results/asap7/wme_lane/base_eco
  signoff run signoff/wme_top.toml --release -j 6 --out build/signoff/wme_top_release \
    -D results=build/wme_top/results/asap7/wme_top/base_eco \
    -D lane_results=build/wme_lane/results/asap7/wme_lane/base_eco

``make signoff`` built the lane and the top from RTL to GDS with their ECO
stages (lane on 8 threads, top on 9, the top's ECO round on 6) and then ran
``scripts/signoff.sh``: the sign-off command at both levels, the scan
simulations of both routed levels, the four-state simulation, flat timing,
the layout checks and the hand-off views. The lane's release run started
after the lane's views were written, the top's after the top's sign-off in
``make signoff`` had ended; both ran beside the rest of the run.

2 Verdicts
==========

==========  ==========================================  =====================================================
Level       ``make signoff``                            ``--release``
==========  ==========================================  =====================================================
wme_lane    SIGNOFF PASS, 28 checks                     SIGNOFF PASS, 28 checks
wme_top     SIGNOFF FAIL, 25 checks pass; failed:       SIGNOFF FAIL, 25 checks pass; failed: slack, clocks,
            slack, record; open: clocks, electrical     electrical, record
==========  ==========================================  =====================================================

The top's failures and open items, from its sign-off lines::

  fail output_setup/func/SS: -0.088439 ns (at least 0), scan_lockup_17_1/Q to scan_out[17]; 1 of 193 endpoints miss
  fail setup/func/SS: -0.042714 ns (at least 0), u_egress.read_pointer[1]$_SDFFE_PN0P_/QN to u_egress.out_data[9]$_DFFE_PP_/D; 1 of 11038 endpoints miss
  fail hold/shift/SS: -0.025552 ns (at least 0), rst_n to u_clock_reset.u_core_reset_sync.first_stage$_DFF_P_/D; 2 of 11028 endpoints miss
  fail port_skew/func/SS/clk: 0.28068 ns (at most 0.053335), scan_lockup_17_1/CLK at 0.8745, mean 0.5938; 3 of 276 port registers over
  fail slew/func/SS: 26 pins over; worst _34236_/Y 0.3641 ns (at most 0.32), place2491/Y 0.3603 ns (at most 0.32)
  fail wire_length_um: 3.4398e+05, recorded as 3.5928e+05 (within 7.19e+03)

The output setup miss at ``scan_out[17]`` has no pending row and fails the
run outright; the setup, hold, port-register and slew misses stand in the
pending list of the release commit with the figures of the earlier top r1,
and the release bars fail them all. The recorded wire length in
runs/signoff.csv was that of r1, so the record check fails on the new
placement. Routing, DRC, LVS, IR drop (VDD 1.59%, VSS 1.52%), power, the
clock-pin slew (42.7 ps at TT), the bench, coverage and mutants pass.

The cause of the worst miss is the clock of the lock-up latch at the end of
chain 17: it comes through a clock gate's tree and four long-wire buffers
and reaches the latch 936 ps after the falling edge at the PLL pin, where
the clk registers arrive from 544 to 723 ps (closure record, section 9).
The ECO round took setup only from -94.2 to -94.0 ps, since it cannot move
a clock pin. The flow of commit ``8df028f`` feeds these latches from the
ungated tree (closure record, section 10).

3 Build figures
===============

The lane repeated its flow but not its layout: its floorplan was
byte-identical to that of the signed lane of commit ``b45709d``, and its
global placement differed, so its figures differ slightly (setup +2.7 ps
against +0.8 ps, hold +4.1 ps against +3.6 ps). Its ECO report read no
change (``changed_nets 0``). The top's floorplan was byte-identical to that
of r1 and its global placement again differed.

==============================  =================  =====================
Figure                          wme_lane           wme_top
==============================  =================  =====================
Synthesized cells               24,428             21,437
Die area                        9,172.1 um2        50,688.1 um2
Setup, func SS                  +2.7 ps            -42.7 ps, -88.4 ps
                                                   at ``scan_out[17]``
Hold, FF                        +4.1 ps            +3.8 ps (func),
                                                   -24.8 ps (shift)
Routing violations, DRC, LVS    0, clean, clean    0, clean, clean
Power (sign-off)                23.8 mW            125.0 mW
ECO report, setup SS            +0.8 ps, none      -94.2 to -94.0 ps
ECO report, slew pins           0                  53 to 26
==============================  =================  =====================

4 Project scripts
=================

==================  ======  ==============================================================
Step                Result  Figures
==================  ======  ==============================================================
scan_lane           PASS    SCAN PASS; unknown capture data from one bank SRAM reaches 80
                            chain flip-flops
scan_top            PASS    SCAN PASS; unknown capture data from the operation-list SRAM
                            reaches 352 chain flip-flops
fourstate           PASS    FOURSTATE PASS, 200 samples
flat_timing         FAIL    every path across a lane boundary met (setup +19.0 ps at SS,
                            hold +8.1 ps at FF); func SS setup -67.4 ps inside the top,
                            hold in the scan modes -7.0 ps (SS) to -11.2 ps (FF)
layout_checks       PASS    outline, pin sides, PLL keep-out (0 cells in the halo, 0
                            shapes on M1 to M5, 1 VDDPLL and 1 VSSPLL bump), SLVT share,
                            IR over both levels (VDD 2.24%, VSS 2.43%, VDDPLL 1.28%,
                            VSSPLL 0.72%), clock spread (aclk 35.2 ps before clk at SS)
handoff             PASS    27 files, manifest in excerpts/release_1_0_manifest.txt
==================  ======  ==============================================================

The hand-off views were written from the release build's final databases
(the top's ECO variant and the lane's), with the PLL cell left as an empty
macro in the top GDS; the manifest lists each file with its stage, command
and source. ``make signoff`` exits with an error since two of its steps
failed (``signoff: failed: signoff_top flat_timing``).

5 Duration
==========

``make signoff`` took 4 h 13 min 12 s of wall time (GNU time; 15.6 GB peak
resident) from 04:12 to 08:25 on the 15-core machine, with other runs
beside it:

=====================================  ========
Step                                   Ended
=====================================  ========
Lane to its views (synthesis to ECO)   05:14
Top to its final report                06:17
Top ECO round                          06:45
Top ECO variant's GDS                  about 06:50
Sign-off, lane                         06:59
Sign-off, top                          07:22
Scan, lane and top                     07:49
Four-state simulation                  07:49
Flat timing                            08:17
Layout checks                          08:19
Hand-off views                         08:25
=====================================  ========

The lane's release run took 24 min at three threads beside the top's
flow, the top's 31 min at six.
