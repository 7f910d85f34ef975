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

The case covers the carry into bit 35 only; the carries into bits 43 and
51 and the tie at bit 27, fed by the same node, have no directed case.
The egress monitor prints its first four mismatches, so
``prefix_bench.sh`` fails if an earlier case hides the beats of
``mul_carries``.
