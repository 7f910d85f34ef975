.. ---------------------------------------------------------------------------
.. pll_outline.rst
.. Hazard and relock mends, sign-off gate, PLL at its true outline
.. ---------------------------------------------------------------------------

===========================================
Mends after release 1.1 and the PLL outline
===========================================

Commit ``37c9244`` mends two RTL defects, makes ``make signoff`` fail on a
level that does not end in SIGNOFF PASS, and gives the PLL abstract the
clocking team's outline of 40 x 30 um (40 um wide, 30 um tall). The lane
was built again from an empty folder on that commit and repeated release
1.1's databases. **The top was not laid out again: with the true PLL
outline its floorplan misses the die area limit and the starting
utilization, and the flow stops at the floorplan check after placement.
The PLL site does not fit the clocking team's macro.** The signed-off
databases of release 1.1 hold the earlier RTL and a 30 x 40 um PLL
abstract.

1 Hazard entry of a micro-operation without a destination
=========================================================

The scoreboard's pending write-back pipe set an entry's valid bit only for
an issued micro-operation with a destination, but wrote the entry's key at
the latency-3 and latency-7 positions for every issued adder, multiplier
and derivative operation. Where an earlier integrate or derivative held
that entry, the entry kept its valid bit and took the none key of the later
micro-operation, so a later reader of the earlier destination, or a later
emit, was not held. Both key writes are now made only with a destination.
The key at the latency-8 position is written every cycle, but its valid
bit is set only by an integrate with a destination, so it holds no stale
entry.

The case ``hazards`` (``model/gen_cases.py``, four phases) runs the
directed program of an integrate, an add without a destination five
entries later and a reader of the integrate's register, and then the 21
writer, no-destination and reader groups: integrate then add, multiply or
divide step 5 entries later, derivative then add, multiply or divide step 4
entries later, and integrate then derivative 1 entry later, each with a
register, bank and egress destination. The bench runs it as test
``hazards`` and inside ``carry``. On the RTL of release 1.1 it failed::

  hazards FAIL 0.2 s MISMATCH egress: beat 0: got last 0 tag 3 data 00000000000000000000000000000000, expected last 0 tag 3 data 44fb0000c51aa000c653bc0045882800
  BENCH FAIL hazards: 258 mismatches

and on ``37c9244`` it passes (``hazards PASS 0.3 s``). How many of the 21
groups fail alone was not measured. In the six egress groups with the
operation 4 or 5 entries after the writer, the later emit's write edge
already falls after the writer's, so those groups cannot fail and only add
coverage.

2 Relock
========

``wme_top`` closed only the handshake pins with ``lock_ok``. The aligner
counted a transfer on its own ``in_ready`` register, which rises at root
edge 6 after ``LOCK`` rises, while the pin opens at root edge 7, so a beat
offered from the first ``clk_out`` edge was taken at edge 7 and again at
edge 8. Every handshake input now reaches its unit through ``lock_ok`` as
every handshake output leaves through it: ``in_valid`` to the aligner,
``out_ready`` to the egress, and the AXI4-Lite valid and ready inputs to
the slave. The specification, sections 5.3 and 7.4, states the relock
edges.

The bench test ``relock`` (also run inside ``pll``) holds ``pll_reset`` for
four reference cycles, offers beat 0 of a three-beat record from the first
``clk_out`` edge, a write of PROG from the first ``aclk_out`` edge, and
holds ``out_ready`` high. On the RTL of release 1.1 it failed::

  relock FAIL 0.0 s MISMATCH egress: beat 1: got last 0 tag 1 data 4716ee00..., expected ... c6678000...
  relock: 3 beats accepted and 4 result beats for a record of 3 beats

and on ``37c9244`` it passes. Its AXI4-Lite and egress checks (one address,
data and response transfer, one ``bvalid``, each result beat once) did not
fail on the earlier RTL either, so they do not show a defect there. The
test relocks by ``pll_reset`` only, not by a stopped reference.

3 Sign-off gate
===============

``scripts/signoff.sh`` took a level's step as passed when ``signoff run``
exited 0, which it also does on SIGNOFF OPEN and SIGNOFF PARTIAL. Each
level now runs through ``scripts/signoff_verdict.sh``, which passes only
where the run exits 0 and its last line begins with SIGNOFF PASS.
``tests/signoff_gate/verdict.sh`` (a CI step) runs it against a stand-in
command in eight cases, and failed four of them on a gate that read the
exit status alone.

The gate was also run on a level with an open pending row: a copy of the
repository at ``fb5bd9d`` whose lane configuration held one more goal, a
die area of at most 9,000 um2 against the lane's 9,172.1 um2, with a
pending row for it (``wme_lane:goals:die_area_um2``), on the lane build of
section 5. The command exited 0 and the gate failed the level::

  OPEN  goals        1 of 2 items passed, 0 s
  SIGNOFF OPEN wme_lane (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff_verdict: signoff/wme_lane.toml: the run did not end in SIGNOFF PASS (last line: SIGNOFF OPEN wme_lane ...)

The script's exit status was 1. With the goal and the row removed, the
same lane build gave SIGNOFF PASS through the gate (section 5).

4 Top floorplan with the 40 x 30 um PLL
=======================================

``make top-eco-final`` on the build of ``37c9244`` (lane up to date)
synthesized the top, drew its floorplan and placed it, and then the
floorplan check stopped the flow::

  Floorplan: east strip -5.69 um widened to 4.32 um
  Top floorplan: utilization 0.430, die 331.40 x 157.68 um
  FAIL starting utilization 0.430, target 0.54
  Error: check_floorplan.tcl, 360 floorplan check failed: 1 misses

The floorplan scripts take the PLL's size from its abstract, so the
operation-list SRAM, which stands east of the PLL's halo against the south
edge, moved 9.94 um east, and the whole lane cluster with it. The figures
are compared in the following table.

======================  ======================  ======================  ==========
Figure                  Release 1.1 (30 x 40)   ``37c9244`` (40 x 30)   Limit
======================  ======================  ======================  ==========
Die (um)                321.46 x 157.68         331.40 x 157.68         about 2:1
Die area (um2)          50,688                  52,255                  51,950
West strip (um)         55.08                   65.02                   -
East strip (um)         4.32 (minimum)          4.32 (minimum)          -
Starting utilization    within 1% of 0.54       0.430                   0.54
======================  ======================  ======================  ==========

The die is set by the macros, not by the top's cells: the east strip
already stood at the width of the egress pins' column, and without it the
cells would still start below 54% (the strip computed from the target is
-5.69 um). The placed top is ``wme_top_pll_outline_place.png`` beside this
record (``scripts/layout_picture.py`` on ``3_place.odb``).

The other arrangements of the west strip were weighed on paper and not
run. The strip holds the PLL with its 5 um halo against the south edge,
two aligner SRAMs of 16.72 x 84 um and the operation-list SRAM of
16.72 x 42 um. Above the PLL's halo 119.2 um of height are left, so a
column there holds only one of the 84 um SRAMs, and the two SRAMs of 84
and 42 um together need a column of the full core height, east of the
PLL's halo. Three single columns above the halo end at 62.0 um, against
63.9 um now, which would give a die of about 329.67 um (51,982 um2), still
over the limit, with no room for the column of logic between the SRAMs
that the present floorplan keeps. The starting utilization then stays near
0.45. The 54% target and the 51,950 um2 limit can only be met together
where the west strip is no wider than in release 1.1, which a 46 um PLL
footprint in the south-west corner does not allow with this set of SRAMs.
The miss stands in ``signoff/pending`` (rows ``wme_top:goals:die_area_um2``
and ``pll_site``).

5 Lane and function checks
==========================

The lane's sign-off run on that build, through the new gate
(``scripts/signoff_verdict.sh signoff/wme_lane.toml build/signoff/wme_lane
3``, beside CI), ended ``SIGNOFF PASS wme_lane: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` (``lock`` passed against the
locked limits), and the gate exited 0. Setup is +5.7 ps at SS and hold
+3.8 ps at FF, the figures of release 1.1. Its bench runs the lane through
the top's testbench, with the two new tests.

The lane's RTL, constraints and flow did not change, so ``make
lane-views`` rebuilt it from an empty folder on ``37c9244`` (1 h 32 min of
wall time, beside the other work of this record) and wrote the same final
database as release 1.1 (``6_final.odb`` sha1 ``84d126c2cec3``).

On ``37c9244`` and the bench commits after it, the top's function checks
in CI gave BENCH PASS on the twelve runs of the bench (the two new tests
run inside ``carry`` and ``pll``), 99.5% of lines and 99.2% of branches
covered, and 30 of 30 and 20 of 20 mutants caught. The four-state
simulation (``tests/fourstate/run.sh``) gave FOURSTATE PASS with 200
samples.

6 Not run
=========

* The top's clock tree, routing, ECO stage and sign-off on the new RTL, the
  top's scan simulation, flat timing and the hand-off, since the top flow
  stops at the floorplan check.
* The relock by a stopped reference, and the per-group count of the 21
  hazard groups.
