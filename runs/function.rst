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
