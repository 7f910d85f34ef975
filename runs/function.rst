.. ---------------------------------------------------------------------------
.. function.rst
.. Testbench, coverage and mutant runs of wme_top and wme_lane
.. ---------------------------------------------------------------------------

==================================
Testbench, coverage and mutants
==================================

1 Testbench
===========

The twelve testbench runs were made by ``signoff run signoff/wme_top.toml
--only bench`` and ``signoff run signoff/wme_lane.toml --only bench`` on the
RTL at ``RF_DEPTH`` = 12. All twelve pass at both levels, and the runs took
1.2 s of simulation together (the Verilator build takes about a minute). The
figures are listed in the following table.

==========================  =======  =======  ==========================
Figure                      Limit    Result   Run
==========================  =======  =======  ==========================
``results_per_kcycle``      >= 3990  4000     ``+test=workload``
``add_latency_cycles``      <= 16    10       ``+test=latency``
==========================  =======  =======  ==========================

The first lane run failed every test, as follows.

::

  fail run/test=deskew: BENCH FAIL deskew: 556991 mismatches, after: MISMATCH
  egress: beat 1 changed while held back
  note: the runs took 98 s in all; over 40 s makes gatesim and mutants slow

signoff passes the first clock's period to every run, which for the lane is
``clk`` at 1.0667 ns, and the testbench had taken it as the reference period.
The core clock then ran six times too fast. The testbench now scales a core
period to the reference, and the lane's runs pass in the same time as the
top's.

Two checks of the testbench were each seen to fail on a bad input. Corrupted
case files give BENCH FAIL, and a copy of the top that clears ``in_ready``
straight from ``rst_n`` fails the resets run with ``in_ready or out_valid
changed 0.263 ns after a clk_out edge``.

2 Coverage
==========

``signoff run signoff/wme_top.toml --only mutants,coverage`` reached the 90%
bar on lines and on branches (3 of 3 items). 17 points in constant functions
or in code that constants switch off are not counted.

3 Mutants
=========

The mutant runs are listed in the following table. "All" is the draw over all
modules (85% needed), "control" the draw in control logic (70% needed). In
each draw one more mutant was proved to change no output and was replaced.

=====  ===========  ===========  ==============================================
Run    All          Control      Change before the run
=====  ===========  ===========  ==============================================
1      22 of 30     18 of 20     none
2      24 of 30     18 of 20     wide divide phase, exponent-64 dividends
3      26 of 30     18 of 20     bank reads above word 63, samples of +-1
4      28 of 30     18 of 20     idle egress flags, isolated bank write-read,
                                 sticky-only rounding
=====  ===========  ===========  ==============================================

Six survivors of run 1 were answered with cases or checks. The survivors
of run 4 are listed below with what would catch them.

* ``wme_fp_csa_tree.sv``, a compressor bit of the seed tree stuck at 1 in
  lane 3. Random full-significand divisors do not reach it, and no proof
  settled whether it can change an output.
* ``wme_sequencer_scoreboard.sv``, a squashed head counted as issued. It only
  adds stall cycles after a squash, and no run counts cycles there.
* ``wme_sequencer_scoreboard.sv``, the bank comparison in ``bank_free``
  inverted (control draw). It changes stall timing, and the isolated bank
  write-read case did not expose it.
* ``wme_clock_reset.sv``, the test-mode reset selection. Test mode is not
  simulated yet, since scan chains are stitched at the next stage.

4 Prefix-adder mutant of the top r7
===================================

The top's mutant run in the sign-off of r7 left one mutant alive::

  0,all,survived,,rtl/wme_fp_prefix_add.sv:45: u_lane2.u_multiplier.u_high_adder.generate_level[188] stuck at 1

Bit 188 of the flattened array is node [3][26] of the 54-bit high adder,
the group generate of bits 19 to 26, which feeds only the carries into bits
27, 35, 43 and 51. A SAT miter of the multiplier and its mutant with free
operands found a difference within three cycles, so the mutant is not
equivalent. With the mode held at multiply, it gave 0xEFCB452A times
0x0F47765D: the high adder neither generates nor propagates over bits 19
to 26 and propagates over bits 27 to 34, so the forced node makes a false
carry into fraction bit 6 (0xBF9E60FF against 0xBF9E60BF, which the
reference model also gives). The bench's products had mostly come from
16-bit samples, with few full 24-bit significands on both sides.

The case ``mul_carries`` (run in ``divide_limits``) multiplies that pair in
every lane. The scripts in tests/mutants show both sides:

========================================  ===================================================
Script                                    Result
========================================  ===================================================
``prefix_miter.sh``                       PASS, bit 188 is node [3][26], products differ
``prefix_miter.sh --control``             FAIL (node held at 0, its true value here)
``prefix_bench.sh``                       PASS, the bench fails on 3 beats of lane 2 alone
``prefix_bench.sh --control``             FAIL, the bench passes on the original RTL
========================================  ===================================================

``prefix_miter.sh`` runs in CI. The sign-off of the top r9 drew the same
mutant, and the bench caught it::

  0,all,caught,test=divide_limits,rtl/wme_fp_prefix_add.sv:45: u_lane2.u_multiplier.u_high_adder.generate_level[188] stuck at 1

The case then covered the carry into bit 35 only. Section 5 adds the other
carries that the node feeds. The egress monitor prints its first four
mismatches, so ``prefix_bench.sh`` fails if an earlier case hides the beats
of ``mul_carries``.

5 Further carries of the prefix node
====================================

Node [3][26] reaches the carries into bits 27 and 43 through node [4][26]
and those into bits 35 and 51 through node [4][34]. The first product of
``mul_carries`` propagates over bits 27 to 34 only, so its false carry stops
at bit 35. Three products were added to the case, each emitted on a tag of
its own, and the first keeps tag 0. They were found by a search over a
Python model of the multiplier's carry-save halves (Booth rows, 4:2 tree and
the 3:2 step in front of the high adder). The model is not kept in the
repository, and it matched a Verilator run of ``wme_fp_mul`` on 301 operand
pairs.

===  =======================  ==========  =================================================
Tag  Operands                 Product     High adder
===  =======================  ==========  =================================================
0    0xEFCB452A * 0x0F47765D  0xBF9E60BF  no carry into bit 27, propagate over bits 27 to 34
1    0x58A4D8CE * 0xA674FA94  0xBF9DBFFF  no carry into bit 27, propagate over bits 27 to 42
2    0xB55EAC43 * 0xC9DCBC80  0x3FBFFFFF  no carry into bit 27, propagate over bits 27 to 50
3    0x217C5000 * 0x5E668800  0x406335EA  exact tie, even kept bit, carry into bit 27 from bits 19 to 26
===  =======================  ==========  =================================================

A level-5 node held at 1 is a weak mutant, since most products have no
carry into its bit, and in the model tag 0 catches nodes [5][42] and
[5][50] held at 1. The mutants for bits 43 and 51 therefore hold the group
that enters node [5][42] or [5][50] from below, where the survivor's group
arrives. For bit 43 this is exactly the survivor's effect on that carry,
because node [4][26] is 1 whenever node [3][26] is. For bit 51 it equals
the survivor's effect on every product that propagates over bits 27 to 34,
tag 2 among them.

The survivor's carry into bit 27 is that carry held at 1, and it reaches a
result only through the tie check. The proof ``prefix_miter.sh false27``
holds node [5][26], which feeds that carry alone, at 1 and finds the
outputs equal from reset with free operands in every mode, so no product
can show it. Tag 3 tests the tie with the carry present instead, and node
[3][26] held at 0 loses that carry and misses the tie. Every script was run
on the present RTL:

======================================  =================================================================
Script                                  Result
======================================  =================================================================
``prefix_miter.sh``                     PASS, bit 188 is node [3][26], 0xBF9E60BF against 0xBF9E60FF
``prefix_miter.sh carry43``             PASS, 0xBF9DBFFF against 0xBF9DFFFF
``prefix_miter.sh carry51``             PASS, 0x3FBFFFFF against 0x3FFFFFFF
``prefix_miter.sh tie27``               PASS, bit 188 is node [3][26], 0x406335EA against 0x406335EB
``prefix_miter.sh false27``             PASS, bit 80 is node [5][26], outputs equal (13 s)
``prefix_miter.sh`` with ``--control``  FAIL on all five targets
``prefix_bench.sh``                     PASS, the bench fails on tags 0, 1 and 2 of lane 2 alone
``prefix_bench.sh carry43``             PASS, the bench fails on tags 1 and 2 of lane 2 alone
``prefix_bench.sh carry51``             PASS, the bench fails on tag 2 of lane 2 alone
``prefix_bench.sh tie27``               PASS, the bench fails on tag 3 of lane 2 alone
``prefix_bench.sh --control``           FAIL for every target, the bench passes on the original RTL
``run.sh divide_limits``                PASS on the original RTL
======================================  =================================================================

The egress monitor prints four mismatches at most, so the bench's list of
tags can be short. In the model tag 0 catches none of the three new
mutants, and tags 1 and 2 do not catch node [3][26] held at 0.
