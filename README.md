# Baalbek-WME

Baalbek-WME is the waveform math engine of an oscilloscope acquisition ASIC.
It computes sums, differences, products, quotients, integrals and derivatives
of two interleaved 16-bit channel records and delivers them as FP32 beats next
to the raw channels. The block runs at 937.5 MHz from an integrated PLL in
ASAP7, as a top level (`wme_top`) with four identical hardened lane partitions
(`wme_lane`) and 19 SRAMs.

![Routed top r7: four lanes, PLL, aligner and operation-list SRAMs in grey, top cells colored by unit](runs/wme_top_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/](runs/runs.rst); the latest is [runs/closure.rst](runs/closure.rst).

## Status

**The block is not signed off.** The lane gives SIGNOFF PASS from an empty
build folder; the top has not passed sign-off in any build.

The closing run of commit `ab97867` (`make signoff` on a fresh clone with an
empty build folder) gave SIGNOFF PASS for the lane (28 checks) and SIGNOFF
FAIL for the top (26 checks pass; setup -3.7 ps on one shift path, a
lock-up latch 185.6 ps off the port-register mean, 6 slew pins). Its lane
views carried no slew limit, so that run's top sign-off judged no lane pin
([runs/closure.rst](runs/closure.rst), sections 11 and 12).

The present flow (commit `b6818f7`) writes the kit's slew limit into the
lane views, makes flat timing fail on lane cells over their limit, and adds
a last ECO round that resizes drivers over the limit on the extracted
parasitics. On a restart from the placement of the top r2 (flow variant
`r7`), its top meets setup, hold and slew in every mode and corner, the lane
pins included, passes flat timing everywhere, and misses one check: the
port-register window, by 2.2 ps at one register (section 13). That top has
not been built from an empty folder, and global placement does not repeat
from one build to the next. Every timing figure rests on the kit's
typical-only SRAM model, so all of them are estimates.

The targets are listed against both builds below. The closing-run column
comes from the `make signoff` run of `ab97867`; the r7 column from `signoff
run signoff/wme_top.toml --record` on the top r7 (flow of `b6818f7`, lane of
commit `b45709d` with its views written again, pending list of commit
`7e224e6`), and from flat timing and the scan simulation on the same
databases, with report lines in
[runs/excerpts/](runs/excerpts/).

| Target | Limit | Closing run of `ab97867` (empty build folder) | Top r7 (flow of `b6818f7`) |
|---|---|---|---|
| Results per 1000 cycles, add and multiply workload | at least 3990 | 4000 | 4000 |
| Add latency, west port to east port | at most 16 cycles | 10 | 10 |
| Testbench runs, top and lane | all pass | pass at both levels | pass (12 runs, with the cases `add_limits` and `slot_reads`) |
| Coverage, lines and branches | 90% | pass | pass |
| Mutants caught | 85% all, 70% control | top 50 caught, none survived; lane 2 survivors, equivalent in the top | top 49 caught, 1 survived (a prefix-adder generate bit of the multiplier's high adder in lane 2, not yet analyzed) |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | lane of `b45709d`: SIGNOFF PASS |
| Lane setup and hold | met at every corner | +3.2 ps (SS), +4.1 ps (FF) | +0.8 ps, +3.6 ps |
| Lane die area | at most 9,360 um2 | 9,172.1 um2 | 9,172.1 um2 |
| Top cells | at most 45,000 | 21,437 | 21,437 |
| Top die area | at most 51,950 um2 | 50,688 um2 | 50,688 um2 |
| Top routing, DRC, LVS | clean | clean | clean |
| Top setup, func, SS | met | -3.7 ps (shift path into the egress buffer) | +9.2 ps |
| Top hold | met at SS and FF | +0.9 ps | +0.07 ps (FF) |
| Top port registers off their mean | at most 53.3 ps | 185.6 ps (`scan_lockup_16_0`) | 55.5 ps (`u_egress.credit_return`, open) |
| Slew at SS | at most 320 ps | 6 pins, up to 326.7 ps; lane pins not judged | 0 pins, lane pins included |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL | SIGNOFF OPEN, 28 checks pass (open: the port-register window) |
| Scan shift and capture, routed levels | every chain flushed | SCAN PASS at both levels (top: 20 chains, 13,512 flip-flops) | SCAN PASS on the top (20 chains, 13,512 flip-flops) |
| Four-state simulation | pass | FOURSTATE PASS, 200 samples | not run |
| Flat timing, every mode and corner | met | FAIL at func SS only: setup -3.7 ps (the sign-off path); across the levels +50.1 ps and +15.1 ps; with the present flat check, 142 lane cells over their slew limit at SS (up to 716 ps) | PASS: setup +0.7 ps (SS), hold +0.3 ps (FF); across the levels +34.7 ps and +6.1 ps; no lane pin over its slew limit |
| Layout checks and hand-off views | pass | PASS; hand-off PASS, 27 files | not run |

## Release 1.0

Release 1.0 is commit `2c82945`, with the block **not signed off**. On a
fresh clone with an empty build folder, `make signoff` ran for 4 h 13 min
and ended with SIGNOFF PASS for `wme_lane` and SIGNOFF FAIL for `wme_top`;
`signoff run signoff/NAME.toml --release` then gave SIGNOFF PASS for the
lane and SIGNOFF FAIL for the top. The commands, durations, both levels'
verdicts, the project scripts' results, the hand-off manifest and the
figures are in [runs/release_1_0.rst](runs/release_1_0.rst).

### Closed

- Specification, interface and integration notes, the review table with
  findings R1 to R19 and the review of the root-gate clock structure (C1 to
  C8), the planned size of the top by unit (21,445 cells).
- RTL of every unit at full size; `aclk` as a clock-gated copy of the root
  clock behind a second root gate (R18 gone at sign-off).
- Testbench: 12 runs pass at both levels, with `aclk_out`/`clk_out` phase
  checks; mutants: top 30 of 30, lane 29 of 30 in release 1.0, the two
  lane survivors shown equivalent where the lane stands in the top (one by
  proof, `tests/mutants/sticky_equiv.sh`).
- The lane from RTL to GDS through `make`, signed off from an empty build
  folder in release 1.0 and in the closing run.
- The top from RTL to GDS through `make`, routed without overflow or router
  violation; ECO stage with incremental routing of the changed nets,
  failing on router violations, and a last round that resizes drivers over
  the slew limit on the extracted parasitics.
- Slew at the lane pins: the lane views carry the kit's limit, so the top's
  repair and sign-off judge them, and flat timing fails on lane cells over
  their limit (r7: none).
- Top VSS drop (1.52%, west VSS bumps added after the ECO stage).
- On the top r7: setup, hold and slew in every mode and corner, DRC, LVS and
  IR drop, and flat timing with the lanes in every mode and corner.
- Scan shift and capture simulation of both routed levels, with every
  unknown capture input traced to SRAM read data.
- Project checks: layout targets, clock-tree spread, flat timing with the
  sign-off modes and slew across the levels, hand-off views (`make
  handoff`), the top's lint (`tests/topctl/lint_top.sh`).

### Open

- The block is not signed off. The closing run of `ab97867` fails at the
  top; the present flow has run only as the restart r7 from the placement
  of the top r2, not from an empty folder.
- The port-register window: 55.5 ps against 53.3 ps on r7 (one register),
  185.6 ps on the closing run (a lock-up latch inside chain 16). The flow's
  own timing reads the r7 register inside the window, and the cause of the
  difference was not found.
- Global placement does not repeat between builds, and the top's setup
  after routing has read -20.6, -72.7, -94.2 and -5.5 ps on four placements
  of one floorplan.
- Lane partition budgets derived from the routed top are recorded in the
  integration notes; the lane misses them and has not been rebuilt against
  them.
- 1,232 flip-flops can capture unknown SRAM read data in test mode; no
  test-mode block exists.
- The top's mutant run of r7 left one mutant alive
  (`u_lane2.u_multiplier.u_high_adder.generate_level[188]` stuck at 1 in
  `wme_fp_prefix_add.sv`); it has no better test yet.
- Every sign-off item stands in [signoff/pending](signoff/pending) with its
  figure; other weaknesses are listed in the run records.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, its self-checks and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `tests/` | unit and development benches, four-state simulation |
| `constraints/` | SDC by level and mode |
| `views/` | PLL LEF, Liberty and simulation model |
| `flow/` | Tcl flow library and per-level setup, floorplan, power grid, clock and ECO scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run records and layout pictures |
| `doc/` | specification and related documents |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, testbench, coverage and mutants, the lane through placement, the top's synthesis, early constraint checks of both levels and the floorplan targets (about 20 minutes) |
| `make lane-place` | lane synthesis, scan swap, floorplan, power grid, placement and scan stitching |
| `make lane-final` | lane clock tree, routing, fill and GDS |
| `make lane-views` | lane ECO stage (repair on extracted parasitics, incremental routing of the changed nets), then LEF and Liberty from the routed lane, a corner a session, and the abstract's corridor |
| `make top-place` | top synthesis with the lanes as black boxes, floorplan, placement and scan stitching |
| `make top-final` | top clock tree, hold repair one corner a session in the functional and the scan modes, routing, fill and GDS with the lanes merged |
| `make top-eco-final` | top ECO stage on the routed top (two repair rounds and a slew round on the extracted parasitics, failing on router violations), the west VSS bumps, then fill, final report and GDS of its ECO variant |
| `make signoff` | both levels to GDS with their ECO stages, then `scripts/signoff.sh`: the sign-off command at both levels beside the scan and four-state simulations, then flat timing, `make signoff-checks` and `make handoff` side by side |
| `make handoff` | hand-off views of both levels from their final databases, with a manifest |
| `make signoff-checks` | the project's layout checks on both levels |
| `make flat-timing` | flat timing of the top with its four lanes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `tests/bench/run.sh` | builds and runs the testbench outside `signoff` |
| `tests/fourstate/run.sh` | four-state simulation in Icarus |
