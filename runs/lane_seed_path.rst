.. ---------------------------------------------------------------------------
.. lane_seed_path.rst
.. Lane placement and the reciprocal seed path
.. ---------------------------------------------------------------------------

======================================
Lane placement and the seed path
======================================

The first placement of the three-stage lane (``make lane-place``, eight
threads, ``RF_DEPTH`` = 16) missed the -53 ps target by far. Every one of the
twenty worst paths ended at the reciprocal seed registers, as follows.

::

  Startpoint: u_adder.summed_leading_zeros[4]$_SDFFCE_PP1P_
  Endpoint: u_multiplier.u_seed.rows[25]$_DFF_P_
  ...
  -170.58   slack (VIOLATED)

The path starts in the adder's second stage and runs through its third
stage, the forwarding multiplexer and the seed table. In the RTL an operand
register stands between the forwarding multiplexer and the table. Yosys had
taken the table for a ROM and merged the operand register into its read port
(memory_dff), which moved the register behind the table and put the lookup
into the forwarding cycle. The flow's synthesis now runs ``synth -nordff``,
which keeps the register where the RTL has it. The results at placement are
listed in the following table (slow corner, ideal clocks, placement
parasitics, typical-only SRAM model, so estimates).

==================  ============  ==========  =========  ========  ==========
Run                 RF_DEPTH      WNS (ps)    TNS (ps)   Hold      Cells
==================  ============  ==========  =========  ========  ==========
before              16            -170.6      -7,745     -16.7     23,277
-nordff             16            -9.0        -40.8      -13.5     25,517
-nordff             12            -28.5       -251.3     -13.0     24,428
==================  ============  ==========  =========  ========  ==========

The table logic that the merge had shared away comes back as about 2,200
cells, so the lane is now larger than planned at 16 registers. The depth was
therefore set to 12, the value in the accepted range of 12 to 24 nearest to
24,000 cells. Hold is not repaired before the clock tree, so its figure is
for information only.

At 12 registers the worst paths moved to the multiplier's first stage, from
the operand register through the Booth recoding to the prepared multiplicand
(``u_multiplier.prepared_incremented``, -28.5 ps, 30 gates and five
placement buffers). They are within the target, and timing repair after the
clock tree is expected to close them. The lane's outline is 127.71 x 71.82 um
(core 125.55 x 69.66 um, aspect 1.80) at a starting utilization of 0.540.
