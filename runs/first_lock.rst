.. ---------------------------------------------------------------------------
.. first_lock.rst
.. Gate simulation at the first lock
.. ---------------------------------------------------------------------------

=============================
Gate simulation at first lock
=============================

1 Failure
=========

The first gate simulation of the routed lane failed all 24 runs from random
start states (``signoff run signoff/wme_lane.toml --only gatesim``, lane
netlists of the ``backend`` flow variant), each on the same assertion.

::

  [42000] %Error: wme_top.sv:177: Assertion failed in wme_tb.dut.lock_ok_rise_quiet: 'assert' failed.

The same bench built from the RTL alone fails in the same way when it is
started from random register values (``+verilator+rand+reset+2
+verilator+seed+3``), so the lane netlist is not involved.

2 Cause
=======

A trace of the RTL run shows the lock synchronizer starting at ``1011011``
with ``LOCK`` low, so ``lock_ok`` is high from time zero. ``LOCK`` starts low
and never falls, so the simulator applies no asynchronous clear until the
first root clock edge, at which the stages check their clear input and go to
zero. The assertion samples ``lock_ok`` at that same first edge (42 ns, when
the PLL model starts its output during lock acquisition) and sees a rise from
its default past value, with the AXI4-Lite handshake registers still at their
random start values.

In the circuit the low ``LOCK`` level holds every stage clear from power-up,
so ``lock_ok`` cannot be high before lock. The failure lay in the check, not
in the reset sequence. The earlier reading, that a handshake register could
hold its start value when ``lock_ok`` opens at stage 6, does not hold, since
both domains take a reset edge (core at root edges 4 and 5, AXI at root edge
6) before stage 6 rises at root edge 7.

3 Fix
=====

The assertion is disabled while ``LOCK`` is low (``disable iff
(!pll_lock)``). It still judges every rise of ``lock_ok`` after a lock,
including the relock runs. The RTL logic did not change.

The check was seen to fail on a bad input. A copy of the clock and reset
block that opens the handshake outputs at stage 3, before the AXI domain's
reset edge, fails the ``axi`` run from the third random start:

::

  [251000] %Error: wme_top.sv:180: Assertion failed in wme_tb.dut.lock_ok_rise_quiet: 'assert' failed.

The first two random starts and the zero start pass on that copy, since the
handshake registers then happen to start low.

4 Figures
=========

The runs after the fix are listed in the following table.

=========================================  ==========  =============
Run                                        Result      Time
=========================================  ==========  =============
``wme_top`` bench, RTL                     16 of 16    65 s
``wme_lane`` gatesim, ``backend`` netlist  24 of 24    202 s
=========================================  ==========  =============
