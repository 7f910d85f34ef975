.. ---------------------------------------------------------------------------
.. synthesis.rst
.. First synthesis of wme_lane and wme_top
.. ---------------------------------------------------------------------------

===============
First synthesis
===============

1 Settings
==========

Both levels were synthesized by ``make lane-synth`` and ``make top-synth``
with the Yosys script of the flow library: slang front end, slow-corner
Liberty (``CORNER = WC``), no adder map, ABC area script, logic mapped to LVT,
clock gates (``ICGx1_ASAP7_75t_R``) inferred for every enable shared by four
or more flip-flops, and ``DFFHQx4`` kept out of the flip-flop mapping. The top
was synthesized with the four lanes as black boxes. Counts are standard cells
without SRAMs, lanes and the PLL, and areas are the Liberty areas of those
cells before the scan swap.

2 Results
=========

The counts of the two levels at ``RF_DEPTH`` = 16 are listed in the following
table.

=========  ============  ==========  ============  ===========  =====
Level      Cells         Area (um2)  Flip-flops    Clock gates  SRAMs
=========  ============  ==========  ============  ===========  =====
wme_lane   23,277        2,750       2,357         32           4
wme_top    22,775        3,066       5,118         47           3
=========  ============  ==========  ============  ===========  =====

The top's count is almost twice the planned 12,000 cells. Of its flip-flops,
2,242 are in the egress buffer, 1,017 in the carry network, 872 in the aligner
and 700 in the sequencer. Seven of them have an asynchronous clear and belong
to the lock synchronizer.

The lane was also synthesized at other register-file depths, from the same
RTL, as listed in the following table.

==========  ======  ==========  ==========
RF_DEPTH    Cells   Area (um2)  Flip-flops
==========  ======  ==========  ==========
12          22,478  2,652       2,197
16          23,277  2,750       2,357
20          24,375  2,882       2,517
24          25,455  3,004       2,677
==========  ======  ==========  ==========

Each register adds about 250 cells and 40 flip-flops. On this RTL a depth of
19 would have brought the lane nearest to 24,000 cells. Once synthesis kept
the operand registers ahead of the seed table (``synth -nordff``, see
lane_seed_path.rst), the lane gave 25,517 cells at 16 registers and 24,428 at
12, so the depth was set to 12, the nearest to 24,000 in the accepted range. The depth is set for every stage by one make variable, for
example ``make lane-place RF_DEPTH=20``. The top takes no override, since the
lane is a hard macro built with its own value.

3 Notes
=======

The RTL of both levels changed between runs, and the counts above come from
one snapshot of each. The first lane synthesis, before the logic was held to
LVT and before later RTL changes, gave 30,157 cells, of which 21,887 were
RVT. ABC chose RVT and LVT cells of equal area at random, so the logic is now
mapped to LVT alone and RVT serves only the cells that the RTL wrappers name.
