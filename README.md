# Baalbek-WME

Baalbek-WME is the waveform math engine of an oscilloscope acquisition ASIC.
It computes sums, differences, products, quotients, integrals and derivatives
of two interleaved 16-bit channel records and delivers them as FP32 beats next
to the raw channels. The block runs at 937.5 MHz from an integrated PLL in
ASAP7, as a top level (`wme_top`) with four identical hardened lane partitions
(`wme_lane`) and 19 SRAMs.

![Routed top r9 (scripts/layout_picture.py): four lanes, PLL, aligner and operation-list SRAMs in grey, top cells colored by unit](runs/wme_top_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/](runs/runs.rst); the latest is [runs/closure.rst](runs/closure.rst).

## Status

**The block is not signed off.** The lane gives SIGNOFF PASS from an empty
build folder. The top gives SIGNOFF PASS on the restart r9 of the routed
top r7 with the present flow's window round, but no `make signoff` of the
present flow has completed.

The closing run of the present flow was started on a fresh clone of
`d440487` with an empty build folder. Its lane passed its ECO stage as
before, and its top's first ECO round left -156.9 ps at SS on the path from
the end latch of scan chain 17 to `scan_out[17]`: the clock stage had left
that latch on a gated branch, since it looked for end latches through one
buffer only and placement repair had put two there. The same cause explains
the earlier closing run's port-register miss (185.6 ps at
`scan_lockup_16_0`). After that fix and a higher cap on the clock stage's
hold buffers, a restart in the same folder routed the top with 0 violations
(setup -29.6 ps before the ECO rounds), and its first ECO round stopped at
631 router violations, many of them on long nets that the round's slew
repair had buffered. Routing the nets of the violations again from their
guides (flow variant c3) ended at the same 631 markers, so that change was
taken out again. The cause is most likely in the round's repair and
incremental global route, whose congestion was not read
([runs/closure.rst](runs/closure.rst), section 15).

The port-register window is closed on r9. The flow had measured it by the
latest arrival against a mean of port registers, and sign-off by the mean
of early and late arrival against the mean of all registers. A window round
in the ECO stage now measures it as sign-off does and delays the early port
registers; on r9 the window came to 42.1 ps against 53.3 ps, and sign-off
gave SIGNOFF PASS with 29 checks (section 14). Every timing figure rests on
the kit's typical-only SRAM model, so all of them are estimates.

The targets are listed against two builds below. The closing-run column
comes from the `make signoff` run of `ab97867`, the last that completed
from an empty folder. The r9 column comes from `signoff run
signoff/wme_top.toml --record` on the top r9 (r7's final database with the
window round of `23e0ec1` and one repair round, lane of commit `b45709d`
with its views written again), and from the scan simulation, flat timing,
layout checks and hand-off on the same databases, with report lines in
[runs/excerpts/](runs/excerpts/). runs/signoff.csv holds the figures of r9.

| Target | Limit | Closing run of `ab97867` (empty build folder) | Top r9 (restart of r7) |
|---|---|---|---|
| Results per 1000 cycles, add and multiply workload | at least 3990 | 4000 | 4000 |
| Add latency, west port to east port | at most 16 cycles | 10 | 10 |
| Testbench runs, top and lane | all pass | pass at both levels | pass (12 runs, with the case `mul_carries`) |
| Coverage, lines and branches | 90% | pass | pass |
| Mutants caught | 85% all, 70% control | top 50 caught, none survived; lane 2 survivors, equivalent in the top | top 50 caught, none survived (the prefix-adder mutant of r7 now caught by `mul_carries`) |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | lane of `b45709d`: SIGNOFF PASS |
| Lane setup and hold | met at every corner | +3.2 ps (SS), +4.1 ps (FF) | +0.8 ps, +3.6 ps |
| Lane die area | at most 9,360 um2 | 9,172.1 um2 | 9,172.1 um2 |
| Top cells | at most 45,000 | 21,437 | 21,437 |
| Top die area | at most 51,950 um2 | 50,688 um2 | 50,688 um2 |
| Top routing, DRC, LVS | clean | clean | clean |
| Top setup, func, SS | met | -3.7 ps (shift path into the egress buffer) | +4.7 ps |
| Top hold | met at SS and FF | +0.9 ps | +0.07 ps (FF) |
| Top port registers off their mean | at most 53.3 ps | 185.6 ps (`scan_lockup_16_0`, an end latch missed by the clock stage) | 42.1 ps (`u_egress.out_tag[1]`) |
| Slew at SS | at most 320 ps | 6 pins, up to 326.7 ps; lane pins not judged | 0 pins, lane pins included |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL | **SIGNOFF PASS**, 29 checks |
| Scan shift and capture, routed levels | every chain flushed | SCAN PASS at both levels (top: 20 chains, 13,512 flip-flops) | SCAN PASS on the top (20 chains, 13,512 flip-flops) |
| Four-state simulation | pass | FOURSTATE PASS, 200 samples | not run |
| Flat timing, every mode and corner | met | FAIL at func SS only: setup -3.7 ps (the sign-off path); across the levels +50.1 ps and +15.1 ps; with the present flat check, 142 lane cells over their slew limit at SS (up to 716 ps) | PASS: setup +0.7 ps (SS), hold +0.3 ps (FF); across the levels +34.7 ps and +6.1 ps; no lane pin over its slew limit |
| Layout checks and hand-off views | pass | PASS; hand-off PASS, 27 files | PASS; hand-off PASS, 27 files |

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
  proof, `tests/mutants/sticky_equiv.sh`); the top's prefix-adder survivor
  of r7 shown not equivalent by a SAT witness
  (`tests/mutants/prefix_miter.sh`) and caught on r9 by the case
  `mul_carries`.
- The lane from RTL to GDS through `make`, signed off from an empty build
  folder in release 1.0 and in the closing run.
- The top from RTL to GDS through `make`, routed without overflow or router
  violation; ECO stage with incremental routing of the changed nets,
  failing on router violations, a window round for the port registers and
  a last round that resizes drivers over the slew limit on the extracted
  parasitics.
- Slew at the lane pins: the lane views carry the kit's limit, so the top's
  repair and sign-off judge them, and flat timing fails on lane cells over
  their limit (r9: none).
- The port-register window, measured in the flow as sign-off measures it
  (r9: 42.1 ps against 53.3 ps); the clock stage finds every end-of-chain
  lock-up latch through any run of buffers and checks their number against
  the top's chains.
- Top VSS drop (1.52%, west VSS bumps added after the ECO stage).
- On the top r9: SIGNOFF PASS (29 checks), with flat timing, the scan
  simulation, the layout checks and the hand-off views passing on the same
  databases.
- Scan shift and capture simulation of both routed levels, with every
  unknown capture input traced to SRAM read data.
- Project checks: layout targets, clock-tree spread, flat timing with the
  sign-off modes and slew across the levels, hand-off views (`make
  handoff`), the top's lint (`tests/topctl/lint_top.sh`).

### Open

- The block is not signed off. No `make signoff` of the present flow has
  completed: the run of `d440487` from an empty folder and its two restarts
  in the same folder stopped at the missed end latch, at the clock stage's
  hold-buffer cap and at 631 router violations in the first ECO round. The
  first two are fixed in the flow; the third is not (runs/closure.rst,
  section 15). The top's sign-off PASS stands on the restart r9 alone.
- On the closing run's placement the top's first ECO round leaves 631 router
  violations, in the central channel and along the north edge, many of them
  on long nets of its slew repair; a second routing pass from the same
  guides ended at the same 631 markers and was taken out again.
- Global placement does not repeat between builds, and the top's setup
  after routing has read -20.6, -72.7, -94.2, -5.5 and -29.6 ps on five
  placements of one floorplan.
- The top's clock stage inserts about 5,900 hold buffers (cap raised from
  20% to 30% of the cells).
- Lane partition budgets derived from the routed top are recorded in the
  integration notes; the lane misses them and has not been rebuilt against
  them.
- 1,232 flip-flops can capture unknown SRAM read data in test mode; no
  test-mode block exists.
- The case `mul_carries` covers the prefix node's carry into bit 35 only;
  the carries into bits 43 and 51 have no directed case.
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
