# Baalbek-WME

Baalbek-WME is the waveform math engine of an oscilloscope acquisition ASIC.
It computes sums, differences, products, quotients, integrals and derivatives
of two interleaved 16-bit channel records and delivers them as FP32 beats next
to the raw channels. The block runs at 937.5 MHz from an integrated PLL in
ASAP7, as a top level (`wme_top`) with four identical hardened lane partitions
(`wme_lane`) and 19 SRAMs.

![Routed top: four lanes, PLL, aligner and operation-list SRAMs in grey, top cells colored by unit](runs/wme_top_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/](runs/runs.rst); the latest is [runs/closure.rst](runs/closure.rst).

## Status

**The lane is signed off; the top, and so the block, is not.** The lane of
commit `b45709d` gives SIGNOFF PASS with 28 checks. The top of commit
`f3782cf` with the ECO stage of commit `49558d9` is routed clean (no
overflow, no router violation, DRC and LVS clean) and gives SIGNOFF OPEN:
every remaining miss stands in [signoff/pending](signoff/pending). The flow at
this commit adds bumps at the top's west edge and a clock stage that repairs
hold one corner at a time; its top has been built to GDS (no overflow,
no router violation, VSS drop 1.52%, setup -72.7 ps in the final report)
but has not been through the ECO stage or a full sign-off. Every timing figure rests on the kit's typical-only SRAM
model, so all of them are estimates.

The targets are listed against the results below. Lane figures come from
`signoff run signoff/wme_lane.toml --record` on the lane of commit `b45709d`,
top figures from the same command on the top of commit `f3782cf` after the
ECO stage of commit `49558d9` (flow variant `r1_eco`), both recorded in
[runs/closure.rst](runs/closure.rst) with their report lines in
[runs/excerpts/](runs/excerpts/).

| Target | Limit | Result | Run |
|---|---|---|---|
| Results per 1000 cycles, add and multiply workload | at least 3990 | 4000 | sign-off bench (`+test=workload`) |
| Add latency, west port to east port | at most 16 cycles | 10 | sign-off bench (`+test=latency`) |
| Testbench runs, top and lane | all pass | 12 of 12 at both levels | sign-off bench |
| Coverage, lines and branches | 90% | top 99.5% and 99.2% | sign-off coverage |
| Mutants caught | 85% all, 70% control | top 100% and 100%; lane 29 of 30 | sign-off mutants |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | lane sign-off, closure.rst section 2 |
| Lane setup and hold | met at every corner | +0.8 ps (SS), +3.6 ps (FF) | same |
| Lane clock-pin slew | at most 60 ps at TT | 30.2 ps | same |
| Lane die area | at most 9,360 um2 | 9,172.1 um2 | same |
| Top cells | at most 45,000 | 21,437 | top sign-off (size) |
| Top die area | at most 51,950 um2 | 50,688.1 um2 | same |
| Top global and detailed routing | no overflow, no violation | 0 and 0 | `make top-final`, closure.rst section 3 |
| Top routing, DRC, LVS | clean | clean | top sign-off |
| Top setup, func | met at SS, TT, FF | -7.3 ps at SS (open), +157.7 ps TT, +204.9 ps FF | top sign-off, closure.rst section 7 |
| Top hold, func | met | +20.4 ps SS, +3.5 ps FF | same |
| Top hold, shift and capture | met | -51.0 ps SS, -47.0 ps FF at `rst_n` (open) | same |
| Top clock-pin slew | at most 60 ps at TT | 40.0 ps | same |
| Top port registers off their mean | at most 53.3 ps | 56.8 ps at one lock-up latch (open) | same |
| Slew at SS | at most 320 ps | 36 pins up to 373 ps (open) | same |
| Top IR drop | at most 2% | VDD 1.59%, VSS 2.06% (open; 1.52% with the bumps of this commit) | same, closure.rst section 8 |
| IR drop over both levels, PLL rail | 3%, PLL 2% | VDD 2.24%, VSS 2.97%; PLL 1.28% | `make signoff-checks` |
| `clk`/`aclk` tree spread | at most 53.3 ps | aclk 32.1 ps early at SS | `make signoff-checks` (clock_spread) |
| Layout checks | pass | outline, pin sides, PLL keep-out, SLVT share pass | `make signoff-checks` |
| Hand-off views | every view written, with a manifest | PASS, 27 files from the signed top and lane | `make handoff VARIANT=r1`, closure.rst section 7 |
| PLL keep-out and supply | no cell in the 5 um halo, no top shape on M1 to M5 over it, its own bumps | 0 cells, 0 shapes, one VDDPLL and one VSSPLL bump | `make signoff-checks` (pll_keep_out) |
| Scan | every chain flushed | SCAN PASS on the routed lane and on the routed top before its ECO round (4 x 1,233 top flip-flops, 5 lock-up latches) | `tests/scan/run.sh`, [runs/scan.rst](runs/scan.rst) |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass, every miss pending | top sign-off, closure.rst section 7 |


### Closed

- Specification, interface and integration notes, the review table with
  findings R1 to R19 and the review of the root-gate clock structure (C1 to
  C8), the planned size of the top by unit (21,445 cells).
- RTL of every unit at full size; `aclk` as a clock-gated copy of the root
  clock behind a second root gate, so that both clocks leave the root
  through matched cells in every mode (R18 gone at sign-off).
- Testbench: 12 runs pass at both levels, with `aclk_out`/`clk_out` phase
  checks; mutants: top 30 of 30, lane 29 of 30.
- The lane from RTL to GDS through `make`, signed off.
- The top from RTL to GDS through `make`, routed without overflow or router
  violation after the lanes' corridors were opened on M5 (R13).
- ECO stage at both levels with incremental routing of the changed nets
  (the cause of the earlier whole-block reroute found and removed).
- Scan shift and capture simulation of both routed levels, with every
  unknown capture input traced to SRAM read data.
- Project checks: layout targets, clock-tree spread between `clk` and
  `aclk`, flat timing with the sign-off modes, hand-off views
  (`make handoff`).

### Open

- Top setup at SS (-7.3 ps) and 36 slew misses after one ECO round.
- Hold from `rst_n` to the core reset synchronizer in the scan modes
  (-51.0 ps), which no stage repairs.
- One lock-up latch at a `scan_out` port 3.5 ps outside the port-register
  window.
- Top VSS drop 2.06% on the signed top; the bumps of this commit read
  1.52%, on a top whose setup is worse (-72.7 ps before its ECO round) and
  which is not signed off.
- Lane partition budgets derived from the routed top are recorded in the
  integration notes; the lane misses them and has not been rebuilt against
  them.
- 1,232 flip-flops can capture unknown SRAM read data in test mode; no
  test-mode block exists.
- The closing `make signoff` from a clean checkout and release 1.0 have not
  run.
- Every item stands in [signoff/pending](signoff/pending) with its figure;
  other weaknesses are listed in the run records.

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
| `make top-final` | top clock tree, per-corner hold repair, routing, fill and GDS with the lanes merged |
| `make top-eco-final` | top ECO stage on the routed top, then fill, final report and GDS of its ECO variant (it reports router violations but does not yet fail on them) |
| `make signoff` | both levels to GDS with their ECO stages, then `scripts/signoff.sh`: the sign-off command at both levels, scan and four-state simulations, flat timing, `make signoff-checks` and `make handoff` |
| `make handoff` | hand-off views of both levels from their final databases, with a manifest |
| `make signoff-checks` | the project's layout checks on both levels |
| `make flat-timing` | flat timing of the top with its four lanes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `tests/bench/run.sh` | builds and runs the testbench outside `signoff` |
| `tests/fourstate/run.sh` | four-state simulation in Icarus |
