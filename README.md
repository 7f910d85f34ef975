# Baalbek-WME

Baalbek-WME is the waveform math engine of an oscilloscope acquisition ASIC.
It computes sums, differences, products, quotients, integrals and derivatives
of two interleaved 16-bit channel records and delivers them as FP32 beats next
to the raw channels. The block runs at 937.5 MHz from an integrated PLL in
ASAP7, as a top level (`wme_top`) with four identical hardened lane partitions
(`wme_lane`) and 19 SRAMs.

![Routed top r2: four lanes, PLL, aligner and operation-list SRAMs in grey, top cells colored by unit](runs/wme_top_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/](runs/runs.rst); the latest is [runs/closure.rst](runs/closure.rst).

## Status

**The block is not signed off.** Release 1.0 is commit `2c82945`: one
`make signoff` from an empty build folder gave SIGNOFF PASS for the lane
(28 checks, and PASS with the release bars) and SIGNOFF FAIL for the top
(25 checks pass; the release bars fail too), recorded in
[runs/release_1_0.rst](runs/release_1_0.rst). That top's worst miss is a
lock-up latch at the end of scan chain 17 whose clock came through a clock
gate's tree and long wires (setup -88.4 ps at `scan_out[17]`, 280.7 ps off
the port-register mean).

The flow of commit `8df028f` hangs those latches on the ungated tree,
repairs hold in the scan modes and runs two ECO rounds with margins. On a
restart of the earlier routed top r1 from its placement (flow variant
`r2`), its top meets every setup and hold check in every mode and corner
and every clock check, and gives SIGNOFF OPEN with one open item: 7 pins
over the slew limit. That top has not been built from an empty folder, and
global placement does not repeat from one build to the next
([runs/closure.rst](runs/closure.rst), sections 9 and 10). Every timing
figure rests on the kit's typical-only SRAM model, so all of them are
estimates.

The targets are listed against both builds below. The release column comes
from the release run; the r2 column from `signoff run signoff/wme_top.toml
--record` on the top r2 after its ECO rounds (commit `8df028f`, with the
lane of commit `b45709d`), recorded in [runs/closure.rst](runs/closure.rst)
section 10, with report lines in [runs/excerpts/](runs/excerpts/).

| Target | Limit | Release 1.0 (empty build folder) | Top r2 (flow of `8df028f`) |
|---|---|---|---|
| Results per 1000 cycles, add and multiply workload | at least 3990 | 4000 | 4000 |
| Add latency, west port to east port | at most 16 cycles | 10 | 10 |
| Testbench runs, top and lane | all pass | 12 of 12 at both levels | pass in its sign-off |
| Coverage, lines and branches | 90% | top 99.5% and 99.2% | pass in its sign-off |
| Mutants caught | 85% all, 70% control | top 100% and 100%; lane 29 of 30 | pass in its sign-off |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, also with `--release` | lane of `b45709d`: SIGNOFF PASS |
| Lane setup and hold | met at every corner | +2.7 ps (SS), +4.1 ps (FF) | +0.8 ps, +3.6 ps |
| Lane die area | at most 9,360 um2 | 9,172.1 um2 | 9,172.1 um2 |
| Top cells | at most 45,000 | 21,437 | 21,437 |
| Top die area | at most 51,950 um2 | 50,688.1 um2 | 50,688.1 um2 |
| Top routing, DRC, LVS | clean | clean (0 router violations) | clean |
| Top setup, func, SS | met | -42.7 ps (egress) and -88.4 ps at `scan_out[17]` | +8.1 ps; `scan_out` +78.5 ps |
| Top hold, func | met at SS and FF | +11.2 ps, +3.8 ps | +13.9 ps, +1.5 ps |
| Top hold, shift and capture | met | -25.6 ps at `rst_n` | met (+13.9 ps SS, +1.5 ps FF) |
| Top port registers off their mean | at most 53.3 ps | 280.7 ps (3 of 276) | 46.7 ps |
| Top clock-pin slew at TT | at most 60 ps | 42.7 ps | 45.9 ps |
| Slew at SS | at most 320 ps | 26 pins, up to 364 ps | 7 pins, up to 354 ps (open) |
| Top IR drop | at most 2% | VDD 1.59%, VSS 1.52% | VDD 1.59%, VSS 1.52% |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL | SIGNOFF OPEN (slew) |
| Scan shift and capture, both routed levels | every chain flushed | SCAN PASS at both levels | SCAN PASS on the top r2 (20 chains, 13,512 flip-flops) |
| Four-state simulation | pass | FOURSTATE PASS, 200 samples | not run |
| Flat timing, every mode and corner | met | FAIL: every path across the levels met (+19.0 ps setup, +8.1 ps hold); inside the top -67.4 ps setup (SS) and -7.0 to -11.2 ps scan-mode hold | PASS: every mode and corner met, setup +0.7 ps (SS), hold +1.1 ps (FF); across the levels +47.0 ps and +3.6 ps |
| Layout checks (outline, pin sides, SLVT share, clock spread) | pass | PASS; `aclk` 35.2 ps before `clk` at SS | PASS; `aclk` 34.5 ps before `clk` |
| IR drop over both levels, PLL rail | 3%, PLL 2% | VDD 2.24%, VSS 2.43%; VDDPLL 1.28%, VSSPLL 0.72% | VDD 2.24%, VSS 2.43%; PLL 1.28%, 0.72% |
| PLL keep-out and supply | no cell in the 5 um halo, no top shape on M1 to M5 over it, its own bumps | 0 cells, 0 shapes, one VDDPLL and one VSSPLL bump | same |
| Hand-off views | every view written, with a manifest | PASS, 27 files | PASS, 27 files (`make handoff VARIANT=r2`) |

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
  checks; mutants: top 30 of 30, lane 29 of 30.
- The lane from RTL to GDS through `make`, signed off from an empty build
  folder, also with the release bars.
- The top from RTL to GDS through `make`, routed without overflow or router
  violation; ECO stage at both levels with incremental routing of the
  changed nets, failing on router violations.
- Top VSS drop (1.52%, west VSS bumps added after the ECO stage).
- On the top r2: setup and hold in every mode and corner, the scan-mode
  hold at `rst_n` (hold repair in the scan modes), the port-register window
  (end-of-chain latches on the ungated tree), and flat timing with the lanes
  in every mode and corner.
- Scan shift and capture simulation of both routed levels, with every
  unknown capture input traced to SRAM read data.
- Project checks: layout targets, clock-tree spread, flat timing with the
  sign-off modes, hand-off views (`make handoff`).

### Open

- The block is not signed off: release 1.0's top fails sign-off, and the
  flow of `8df028f` has run only as a restart from the placement of the top
  r1, not from an empty folder.
- 7 pins over the slew limit on the top r2 (one repeated long net, 354 ps),
  which a further ECO round did not repair.
- Global placement does not repeat between builds, and the top's setup
  after routing has read -20.6, -72.7 and -94.2 ps on three placements of
  one floorplan.
- Lane partition budgets derived from the routed top are recorded in the
  integration notes; the lane misses them and has not been rebuilt against
  them.
- 1,232 flip-flops can capture unknown SRAM read data in test mode; no
  test-mode block exists.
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
| `make top-eco-final` | top ECO stage on the routed top (two rounds, failing on router violations), the west VSS bumps, then fill, final report and GDS of its ECO variant |
| `make signoff` | both levels to GDS with their ECO stages, then `scripts/signoff.sh`: the sign-off command at both levels, scan and four-state simulations, flat timing, `make signoff-checks` and `make handoff` |
| `make handoff` | hand-off views of both levels from their final databases, with a manifest |
| `make signoff-checks` | the project's layout checks on both levels |
| `make flat-timing` | flat timing of the top with its four lanes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `tests/bench/run.sh` | builds and runs the testbench outside `signoff` |
| `tests/fourstate/run.sh` | four-state simulation in Icarus |
