.. ---------------------------------------------------------------------------
.. units.rst
.. Stage depth of the lane's adder and multiplier
.. ---------------------------------------------------------------------------

====================================
Adder and multiplier stage depth
====================================

The adder and the multiplier were first written with one internal register,
so that their operands and two combinational stages fitted between the
operand register at T + 1 and the write at T + 3. Each unit was synthesized
alone with tests/unit/synth_unit.tcl (Yosys, the flow's ABC speed script,
LVT cells at the slow corner) and timed with tests/unit/sta_unit.tcl
(OpenSTA, 1066.7 ps clock, 35 ps uncertainty, 5% late derate, ideal clock, no
wires). Every stage arrived at 1040 to 1130 ps, 34 to 40 ps short of the
clock before wires, scan and clock skew.

The units were therefore cut into three stages. The result is now written at
T + L + 1 and forwarded into the operand register of a reader issued at
T + L, so every issue distance of the specification stays as it was. Only
the window of a pending bank write grows by one cycle. The multiplier's four
operations now share one Booth tree. The arrival of each stage and the cells
of each unit are listed in the following table (estimates, no wires).

==========  =======  =========  =========  =========  ======
Unit        Version  Stage 1    Stage 2    Stage 3    Cells
==========  =======  =========  =========  =========  ======
Adder       2 stage  1041.7 ps  1056.9 ps  -          1,916
Adder       3 stage  695.1 ps   650.0 ps   671.8 ps   2,258
Multiplier  2 stage  1088.3 ps  1127.6 ps  -          12,000
Multiplier  3 stage  804.8 ps   797.6 ps   789.6 ps   8,765
==========  =======  =========  =========  =========  ======

Both units stay bit-exact over 100,000 random and directed vectors per
bench, and the divide stays within 0.61 ulp of the exact quotient. The
estimate moves by up to 200 ps between ABC runs of the same RTL, so only the
placed lane decides.
