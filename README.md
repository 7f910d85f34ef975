# Baalbek-WME

Baalbek-WME is the waveform math engine of an oscilloscope acquisition ASIC.
It computes sums, differences, products, quotients, integrals and derivatives
of two interleaved 16-bit channel records and delivers them as FP32 beats next
to the raw channels. The block runs at 937.5 MHz from an integrated PLL in
ASAP7, as a top level (`wme_top`) with four identical hardened lane partitions
(`wme_lane`) and 19 SRAMs.

![Routed top: four lanes, PLL, aligner and operation-list SRAMs in grey, top cells colored by unit](runs/wme_top_final.png)

![Routed lane, cells colored by unit](runs/wme_lane_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen (specification, section 12); one change after the freeze,
the egress skid register, has its reason in
[runs/top_backend.rst](runs/top_backend.rst), section 9.2. Each lane leaves
the top an M6 corridor 36 um deep along its pin edge. The lane of the present
flow (route stage with a 20 ps setup margin) passes 26 sign-off checks and
meets setup (+12.3 ps) and hold (+4.4 ps); six register-file clock pins read
67.9 ps at TT against 60 ps, so its verdict is SIGNOFF OPEN and **the lane is
not signed off**; the miss stands in [signoff/pending](signoff/pending).

The top is routed and has its GDS (variant `m2`, built on the present lane,
[runs/top_backend.rst](runs/top_backend.rst), section 10). Aligner SRAM b
now stands 3.24 um west of its column, which cleared the pile of router
violations at the central channel's west mouth; detailed routing ended with
24 violations on three `uop_word` nets that cut into two lanes' edges. Its
first sign-off run on the routed layout gave **SIGNOFF FAIL** with 20 checks
passing (bench, coverage, mutants, gate simulation, equivalence, power,
crossings and more) and routing, drc, lvs, IR drop, slack, clocks and
electrical failing, plus one constant-output item that the configuration
now allows with its reason. Every failing item now stands in
[signoff/pending](signoff/pending) with its figure, and the run of this
commit's configuration on the same layout reads SIGNOFF OPEN with 21 checks
passing; **the top, and so the block, is not signed off.** The
largest misses are setup at the slow corner (-115.6 ps, from the AXI4-Lite
slave to the core registers and in the carry network, which the route stage
repaired only with global-route parasitics), hold in the scan modes between
the `aclk` and `clk` trees (-258.5 ps, R18) and the top's IR drop (2.38%
against 2%). Flat timing across both levels and the scan simulation of the
routed top have run (section 10 of the record).

The lane figures come from the lane of commit `eaf69d9` (variant `c4`),
which the present flow reproduces (variant `l5`: identical databases,
netlist and views, GDS and SPEF apart from their date stamps; section 10.2
of the top record); the top figures from commit `72b7368` (variant `m2`),
and its sign-off from the run of this commit's configuration; the rest from
the runs named in each row. Figures from placement, the clock tree or
global routing use estimated parasitics, and every timing figure rests on
the kit's typical-only SRAM model, so all of them are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Results per 1000 cycles, add and multiply workload | at least 3990 | 4000 | `signoff run signoff/wme_top.toml --only bench` (`+test=workload`) |
| Add latency, west port to east port | at most 16 cycles | 10 | same run (`+test=latency`) |
| Divide error | within 1 ulp | 0.61 ulp worst | model self-check, 200,000 random pairs; bench checks every quotient |
| Testbench runs, top and lane | all pass | 12 of 12 at both levels | `signoff run ... --only bench` |
| Gate simulation, lane | all pass | 24 of 24 (synthesized and final netlists, random and all-ones starts) | `signoff run signoff/wme_lane.toml`, [runs/lane_signoff.rst](runs/lane_signoff.rst) |
| Coverage, lines and branches | 90% | passes (lane: 99.3% lines, 99.0% branches) | `signoff run ... --only coverage` |
| Mutants caught | 85% all, 70% control | top 28 of 30, 18 of 20; lane 86.7%, 80% | `--only mutants`, [runs/function.rst](runs/function.rst) |
| Lane cells | about 24,000 | 24,428 at `RF_DEPTH` 12 | `make lane-place`, [runs/lane_seed_path.rst](runs/lane_seed_path.rst) |
| Lane scan chains | 4, flushed | 537, 536, 536, 536 flip-flops; SCAN PASS on the routed netlist | `tests/scan/run.sh lane`, [runs/scan.rst](runs/scan.rst), [runs/lane_signoff.rst](runs/lane_signoff.rst) section 7 |
| Lane setup and hold, routed | met at SS and FF | setup +12.3 ps (SS), hold +4.4 ps (FF) | `signoff run signoff/wme_lane.toml --record -D results=...c4_eco`, [runs/lane_signoff.rst](runs/lane_signoff.rst) sections 7 and 8 |
| Lane clock-pin slew | at most 60 ps | 67.9 ps at 6 of 2,145 pins, TT (open) | same |
| Lane sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, clocks open (listed in signoff/pending) | same |
| Lane IR drop | at most 1% (its share of 3%) | 0.73% | same |
| Lane starting utilization, aspect | 54%, about 2:1 | 0.540, 1.78 | `make signoff-checks`, [runs/project_checks.rst](runs/project_checks.rst) |
| Project layout checks | all pass | outline, utilization, channels, pin sides, PLL keep-out and SLVT share pass at both levels; IR drop over lane and top fails (VSS 3.07% against 3%); clock-path slew N/A (no SDC sets it) | `make signoff-checks`, [runs/top_backend.rst](runs/top_backend.rst) section 10.5 |
| Top cells | about 12,000 | 22,650 (open) | `make top-synth`, [runs/synthesis.rst](runs/synthesis.rst) |
| Top starting and final utilization, aspect | 54%, about 2:1 | 0.539 and 0.706, 2.05 | `make signoff-checks` (outline_top) |
| Channels between partitions | at most 12 um | 11.88 and 4.48 um | same |
| Top scan chains | 4, flushed | 1,276 to 1,275 flip-flops, 5 lock-up latches; SCAN PASS flat with the lanes on the routed netlists (20 chains, 13,683 flip-flops) | `tests/scan/run.sh top`, [runs/top_backend.rst](runs/top_backend.rst) section 10.5 |
| Top clock tree | clock-pin slew at most 60 ps | 54.5 ps at register pins at SS in the tree stage (estimate); 81.2 ps at 36 of 5,120 pins at TT in sign-off (open) | [runs/top_backend.rst](runs/top_backend.rst) sections 10.3 and 10.4 |
| Top setup and hold after the tree | met | setup +16.2 ps, -5.9 ps after the hold repair at SS alone; hold at SS alone +17.6 ps, at FF alone +10.0 ps | [runs/top_backend.rst](runs/top_backend.rst) section 10.3 |
| Top setup after global routing | met | +10.6 ps after repair (global-route parasitics) | same |
| Top global routing | no overflow | 1,208, around the west lanes' carry pins (open) | same |
| Top detailed routing | no violation | 24 after round 20, on three `uop_word` nets (open) | same |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make signoff-checks` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; routing, drc, lvs, IR drop, slack, clocks and electrical open, each item listed (open) | `signoff run signoff/wme_top.toml --record -D results=...m2 -D lane_results=...m2_eco`, [runs/top_backend.rst](runs/top_backend.rst) section 10.4 |
| Top setup and hold, routed | met at every corner and mode | setup -115.6 ps (func SS); hold -2.0 ps (func FF), -258.5 ps (shift and capture SS), output hold -318.2 ps (scan modes) (open) | same |
| Top IR drop | at most 2% | VDD 2.38%, VSS 2.34% (open) | same |
| Flat timing, both levels | met | func SS setup -115.6 ps, -47.4 ps across the levels; hold in the scan modes to -521.3 ps (open) | `make flat-timing`, [runs/top_backend.rst](runs/top_backend.rst) section 10.5 |
| Cells over all levels | about 108,000 | 113,761 as placed | same sign-off run |

### Closed

- Specification, interface, integration notes and the review table with
  findings R1 to R19, each with its test or run. RTL freeze.
- Bit-exact reference model with self-checks, and its generated cases.
- RTL of every unit at full size, pipelined for 1.0667 ns, with SRAMs, clock
  gates, clock multiplexers and synchronizers behind wrappers.
- PLL LEF (30 x 40 um), Liberty (SS, TT, FF) and simulation model.
- Testbench: twelve runs pass at both levels, coverage and mutants pass, in
  CI.
- Four-state simulation: no control output is unknown after reset.
- Constraints for the `func`, `shift` and `capture` modes at both levels.
- Scan chains stitched by location at both levels, with a shift and capture
  simulation that flushes every chain.
- The lane from RTL to GDS through `make`, with its M6 corridor, its ECO
  report and its timing views written from the routed lane.
- The top's floorplan with every SRAM upright and reachable by the router,
  and a street beside aligner SRAM b at the central channel's west mouth.
- The top from RTL to GDS through `make`, on the present lane, and its first
  sign-off run on the routed layout; flat timing across both levels and the
  scan simulation of the routed top.
- Project checks of utilization, aspect, channels, pin sides, PLL keep-out,
  SLVT share, IR drop across the levels and clock-pin slew
  (`make signoff-checks`), and flat timing (`make flat-timing`), each seen to
  fail on a bad input.

### Open

- Top detailed routing leaves 24 violations on `uop_word[19]`, `[58]` and
  `[60]`, which cut into lanes 1 and 3 where their global routes overflowed
  onto M6 outside the lanes' corridors; sign-off's routing, drc and lvs
  checks fail on them. Global
  routing ends with 1,208 overflow around the west lanes' carry pins (R13).
- Top setup at the slow corner is -115.6 ps in sign-off (AXI4-Lite slave to
  core registers, carry network), since the route stage repairs with
  global-route parasitics and no repair has run on the routed top; 149 pins
  break the slew limit, among them `test_mode`, which has no buffer.
- Hold between the `aclk` and `clk` trees in the scan modes (-258.5 ps) and
  output hold of the AXI4-Lite outputs there (-318.2 ps) (R18); the flow
  repairs hold in the functional mode only.
- Top IR drop 2.38% (VDD) and 2.34% (VSS) against 2%, and VSS over lane and
  top 3.07% against 3% (R14).
- Clock slew at TT: 81.2 ps at 36 carry-network clock pins of the top, and
  67.9 ps at six register-file clock pins of the lane; port registers of
  `clk` spread up to 199.8 ps from their mean at the top.
- The ECO round's whole-block reroute gives a lane that fails routing and
  lvs in sign-off, so the round only reports (cause not traced).
- The top holds about twice the planned 12,000 cells, mostly the egress
  buffer and the carry network.
- Forwarded-clock arrivals (R8) are reported by flat timing (829.5 ps for
  `clk_out` and 1,034.5 ps for `aclk_out` at SS), but not yet checked
  against the neighbors' budget.
- Surviving mutants and other weaknesses are listed in
  [runs/function.rst](runs/function.rst) and [signoff/pending](signoff/pending).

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
| `make ci` | the test command: model self-checks, case regeneration, testbench, coverage and mutants, the lane from RTL to GDS with its ECO stage and views, early constraint checks of both levels, floorplan targets, the scan simulation of the routed lane |
| `make lane-place` | lane synthesis, scan swap, floorplan, power grid, placement and scan stitching |
| `make lane-final` | lane clock tree, routing, fill and GDS |
| `make lane-views` | lane ECO report, then LEF and Liberty from the routed lane, a corner a session, and the abstract's M6 corridor |
| `make top-place` | top synthesis with the lanes as black boxes, floorplan, placement and scan stitching |
| `make top-final` | top clock tree, per-corner hold repair, routing, fill and GDS with the lanes merged |
| `make signoff` | both levels to GDS, then `scripts/signoff.sh`: the sign-off command at both levels, scan and four-state simulations, flat timing and `make signoff-checks` |
| `make signoff-checks` | the project's layout checks on both levels |
| `make flat-timing` | flat timing of the top with its four lanes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `tests/bench/run.sh` | builds and runs the testbench outside `signoff` |
| `tests/fourstate/run.sh` | four-state simulation in Icarus |
