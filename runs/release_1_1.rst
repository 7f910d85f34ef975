.. ---------------------------------------------------------------------------
.. release_1_1.rst
.. Release 1.1: the signed-off block, make signoff from an empty build folder
.. ---------------------------------------------------------------------------

===========
Release 1.1
===========

Release 1.1 is commit ``5d527bd``, tagged ``release-1.1``. **The block is signed off**:
``make signoff`` on a fresh clone with an empty build folder gave SIGNOFF
PASS for ``wme_lane`` and ``wme_top``, and every project step in it
passed; ``signoff run --release`` gave SIGNOFF PASS at both levels as well.
Every timing figure rests on the kit's typical-only SRAM model, so all of
them are estimates.

Release 1.1 releases the design of the closing run of ``7cbcd50`` (run
record "Closure on the root-gate clocks", section 21). Its commit changes
only the hand-off: each lane Liberty view is copied under a library name of
its own, and the manifest step fails on two Liberty files of one library
name. No RTL, constraint or flow setting that moves a database changed.

1 Commands
==========

On a fresh clone of the release commit, with ``build`` linked to a new,
empty folder under /var/cache::

  /usr/bin/time -v make signoff
  signoff run signoff/wme_lane.toml --release -j 4 --out build/signoff/wme_lane_release \
    -D results=build/wme_lane/results/asap7/wme_lane/base_eco
  signoff run signoff/wme_top.toml --release -j 8 --out build/signoff/wme_top_release \
    -D results=build/wme_top/results/asap7/wme_top/base_eco \
    -D lane_results=build/wme_lane/results/asap7/wme_lane/base_eco

``make signoff`` started at the beginning of a session, alone on the
machine at the pinned thread counts (lane 8, top 9, the top's ECO rounds
6), and built the lane and the top from RTL to GDS with their ECO stages,
then ran ``scripts/signoff.sh``: the sign-off command at both levels, the
scan simulations of both routed levels, the four-state simulation, flat
timing, the layout checks and the hand-off views. Beside it ran only five
OpenSTA sessions of one thread at the lowest priority, each under a
minute, to try ``scripts/forwarded_clocks.tcl`` on the hand-off of the
closing run of ``7cbcd50``, and one OpenROAD session of one thread reading
pin positions from that run's database, all in its first ten minutes. The two
``--release`` runs started after ``make signoff`` had ended and ran side
by side.

2 Verdicts
==========

==========  ==========================  ==========================
Level       ``make signoff``            ``--release``
==========  ==========================  ==========================
wme_lane    SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks
wme_top     SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
==========  ==========================  ==========================

Both levels' sign-off runs in ``make signoff`` give N/A for ``lock`` (the
repository has no lock folder beside it, so nothing was compared),
``frozen``, ``antenna`` (the kit has no antenna rules) and ``rebuilt``, the
lane also for ``levels`` and ``faults`` and the top for ``faults``. The top
passes ``record`` (wire length 367,031 um against 366,040 um recorded).
``make signoff`` ended with ``signoff: every step passed`` and exit status
0. The ``--release`` runs gave the same verdicts, with the same checks N/A
for the same reasons, and nothing open: no row of ``signoff/pending`` names
a check (its one row, ``eco_estimate``, is the project's own). Report lines
are in excerpts/release_1_1.txt.

3 Repeat of the build
=====================

The build repeated: the final databases are byte-identical to those of the
closing run of ``7cbcd50`` (sha1, first 12 digits).

==========================  ==============  ==============================
Database                    Release run     Closing run of ``7cbcd50``
==========================  ==============  ==============================
lane ``6_final.odb``        84d126c2cec3    84d126c2cec3
top ``7_eco.odb``           3f71fa0e73ae    3f71fa0e73ae
top ``6_final.odb``         4ad2b6289928    4ad2b6289928
==========================  ==============  ==============================

Every report read for this record (the top's ECO report, clock stage
figures and stitch reports of both levels, the sign-off figures of both
levels except the RTL simulation's wall time, the flat timing summary, the
scan logs and the layout-check reports) is equal to that of the closing run
of ``7cbcd50``, so the layout picture of that run stands for this one.
The hand-off files written from these databases differ where a date is
written (the SPEF headers and the GDS) and in the top's Liberty views (see
section 6).

4 Build figures
===============

==============================  =================  =====================
Figure                          wme_lane           wme_top
==============================  =================  =====================
Synthesized cells               24,428             21,437
Placed cells                    26,978              31,743
Die area                        9,172.1 um2        50,688.1 um2
Final utilization               0.592              0.708
Setup, func SS                  +5.7 ps            +13.2 ps
Hold, FF                        +3.8 ps            +1.1 ps
Port registers off the mean     27.4 ps              42.3 ps (limit 53.3 ps)
Slew pins over 320 ps, SS       0                  0
Wire length                     152,540 um         367,031 um
Routing violations, DRC, LVS    0, clean, clean    0, clean, clean
IR drop (sign-off)              VSS 0.92%              VDD 1.59%
Power (sign-off, TT)            23.8 mW            125.5 mW
==============================  =================  =====================

The top's ECO stage ran as in the closing run of ``7cbcd50``: the first
repair round from -34.5 to -29.5 ps of setup at SS, the window round, the
second repair round to -6.1 ps, the slew round with no change, and one
closing round (wire capacitance ratio 1.1887 on 5,790 nets, 109 changed
nets) to +13.2 ps at SS and +1.1 ps of hold at FF, with no slew or
capacitance miss. Every round routed incrementally without a router
violation. The top's clock stage inserted 5,232 hold buffers.

5 Project scripts
=================

==================  ======  ==============================================================
Step                Result  Figures
==================  ======  ==============================================================
scan_lane           PASS    SCAN PASS, 4 chains, 2,145 flip-flops; unknown capture data
                            from the four bank SRAMs reaches the same 80 flip-flops
scan_top            PASS    SCAN PASS, 20 chains, 13,512 flip-flops; unknown capture data
                            reaches 1,232 chain flip-flops, all from SRAM read data
fourstate           PASS    FOURSTATE PASS, 200 samples
flat_timing         PASS    every mode and corner; setup +5.7 ps (SS), hold +1.1 ps (FF);
                            across the levels +9.7 ps and +2.2 ps
layout_checks       PASS    outline (utilization 0.592 and 0.708), pin sides (427 top
                            pins), PLL keep-out, SLVT share (0 of 139,655 cells), IR over
                            both levels (VDD 2.25%, VSS 2.44%, VDDPLL 1.28%, VSSPLL
                            0.72%), clock spread (``aclk`` mean 28.6 ps before ``clk`` at
                            SS, 37.5 ps at FF, limit 53.3 ps); clock-path slew N/A, since
                            no SDC sets a clock-path transition limit
handoff             PASS    27 files, manifest in excerpts/release_1_1_manifest.txt
==================  ======  ==============================================================

6 Hand-off
==========

The hand-off views were written from the release build's final databases
(the top's and the lane's ECO variants). The manifest, in
excerpts/release_1_1_manifest.txt, lists 27 files with their stage, command
and source, and the library name of every Liberty file:

::

  wme_lane_ff.lib  library wme_lane_ff
  wme_lane_ss.lib  library wme_lane_ss
  wme_lane_tt.lib  library wme_lane_tt
  wme_pll_ff.lib   library wme_pll_ff
  wme_pll_ss.lib   library wme_pll_ss
  wme_pll_tt.lib   library wme_pll_tt
  wme_top_ff.lib   library wme_top_ff
  wme_top_ss.lib   library wme_top_ss
  wme_top_tt.lib   library wme_top_tt

The lane's views carry the names ``wme_lane_ss``, ``wme_lane_tt`` and
``wme_lane_ff``, renamed at the copy by ``scripts/handoff_liberty.py``; the
flow's own views keep the name ``wme_lane``. The manifest step refused the
hand-off of the closing run of ``7cbcd50`` (``library wme_lane is held by
wme_lane_ff.lib, wme_lane_ss.lib, wme_lane_tt.lib``) and passed on the same
databases with the renamed views; ``tests/handoff/library_names.sh``, run
in CI, repeats both cases on small views.

The top's Liberty views are not byte-repeatable. Written from the same
final database, the SS and FF views of this run differ from those of the
closing run of ``7cbcd50`` in two tables each, and the three hand-offs
written so far from these databases all differ there: the opposite-edge
delay tables of the forwarded-clock ports' arcs, which the model writer
relates to the ports' own generated clocks (``aclk_out`` and ``clk_out``
related to themselves; for example the ``cell_fall`` of the
``rising_edge`` arc of ``aclk_out`` at SS reads -369.9 ps in one write and
-0.1 ps in another, and ``INF`` in one FF write). Every other table is
equal. These self-related arcs carry no delay that an integrator can use;
the forwarded clocks' arrivals are given in the integration notes,
section 4. The cause in the model writer was not traced, and the item is
listed as open.

7 Sessions on the release build
===============================

After ``make signoff`` the following sessions ran on the release build,
beside the ``--release`` runs.

* ``scripts/forwarded_clocks.tcl`` on the hand-off views at SS and FF (one
  thread each): ``clk_out`` 18.2 ps (SS) and 9.4 ps (FF) after the ``clk``
  mean, ``aclk_out`` 106.6 and 57.1 ps after the ``aclk`` mean; the least
  slack left with that lag is +66.0 ps on input setup (``in_valid``, SS)
  and +5.2 ps on output hold (``s_axi_rdata[29]``, FF). The script failed
  as it should on a hand-off without the lane's SS view (``wme_lane_ss.lib
  is missing or empty``).
* The trial of the ``aclk`` chain's stop (``make -f Makefile -f
  tests/trials/aclk_stop.mk aclk-stop-trial``) on the clock tree stage's
  result (6 chain buffers from the stage; ``aclk`` mean 611.5 ps, ``clk``
  mean 618.0 ps at SS in the trial's session). With the target moved
  1,000 ps later the chain reached it at 37 buffers and the trial failed
  ("the chain reached the moved target with 37 buffers and no error"), so
  that target was no bad input; with the target moved 3,000 ps later the
  chain stopped with the stage's error, ``aclk chain: 48 buffers reach
  2004.8 ps of a 3618.0 ps target`` (42 buffers added), and the trial
  passed. The clock stage's 48-buffer stop (review finding C7) is thereby
  seen to fail on a bad input.

8 Duration
==========

``make signoff`` took 3 h 59 min 18 s of wall time (GNU time; 17.0 GB peak
resident) from 03:37 to 07:36 on the 15-core machine. The closing run of
``7cbcd50`` took 4 h 1 min 49 s.

=====================================  ========
Step                                   Ended
=====================================  ========
Lane to its views (synthesis to ECO)   04:22
Top placement                          04:28
Top clock tree                         04:34
Top routing and final report           05:13
Top ECO stage                          06:53
Top ECO variant's GDS                  06:56
Four-state simulation                  06:57
Scan, lane                             06:57
Hand-off views                         07:01
Sign-off, lane                         07:07
Scan, top                              07:11
Flat timing                            07:18
Sign-off, top                          07:35
Layout checks                          07:36
=====================================  ========

The lane's ``--release`` run took 13 min at four threads and the top's
16 min at eight, side by side from 08:17, beside the forwarded-clock
sessions and the ``aclk`` chain trials (one thread each).

9 Open
======

The open items stand as in run record "Closure on the root-gate clocks",
section 22, and in the README's Open list:

* The closing rounds' 40 ps setup margin rests on the estimate-to-extraction
  gaps of one build; the release run wrote that build's databases again, so
  no other build has tested it (``signoff/pending``, row ``eco_estimate``).
* The lane is built and signed off with the uniform budget split of 650 ps
  and 0 ps; the budgets derived from a routed top (integration notes,
  section 8) come from the top of commit ``f3782cf`` and the lane does not
  meet them.
* The top's clock stage inserts 5,232 hold buffers.
* 1,232 flip-flops can capture unknown SRAM read data in test mode; no
  test-mode logic holds the SRAMs' read data constant.
* Every timing figure is an estimate (typical-only SRAM model).
* The top's Liberty views differ between writes from one database in the
  forwarded-clock ports' self-related arcs (section 6).
