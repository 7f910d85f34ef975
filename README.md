# Baalbek-WME

Baalbek-WME is the waveform math engine of an oscilloscope acquisition ASIC.
It computes sums, differences, products, quotients, integrals and derivatives
of two interleaved 16-bit channel records and delivers them as FP32 beats next
to the raw channels. The block runs at 937.5 MHz from an integrated PLL in
ASAP7, as a top level (`wme_top`) with four identical hardened lane partitions
(`wme_lane`) and 19 SRAMs.

![Routed lane, cells colored by unit](runs/wme_lane_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen (specification, section 12). The lane (`wme_lane`) is
taken from RTL to GDS by `make`, with four stitched scan chains, and is
signed off (SIGNOFF PASS). The top (`wme_top`) is placed with its scan chains
and has a clock tree, but its global routing still overflows, so it has no
routed layout, no GDS and no sign-off verdict, and flat timing has not run on
a routed design. **The top, and so the block, is not signed off.**

The lane figures below come from the tree at commit `b6f2c6f`, the rest
from the runs named in each row. Figures from placement or the clock tree
use estimated parasitics, and every timing figure rests on the kit's
typical-only SRAM model, so all of them are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Results per 1000 cycles, add and multiply workload | at least 3990 | 4000 | `signoff run signoff/wme_top.toml --only bench` (`+test=workload`) |
| Add latency, west port to east port | at most 16 cycles | 10 | same run (`+test=latency`) |
| Divide error | within 1 ulp | 0.61 ulp worst | model self-check, 200,000 random pairs; bench checks every quotient |
| Testbench runs, top and lane | all pass | 12 of 12 at both levels | `signoff run ... --only bench` |
| Gate simulation, lane | all pass | 24 of 24 (synthesized and final netlists, random and all-ones starts) | `signoff run signoff/wme_lane.toml`, [runs/first_lock.rst](runs/first_lock.rst) |
| Coverage, lines and branches | 90% | passes | `signoff run signoff/wme_top.toml --only coverage` |
| Mutants caught | 85% all, 70% control | 28 of 30, 18 of 20 | `--only mutants`, [runs/function.rst](runs/function.rst) |
| Lane cells | about 24,000 | 24,428 at `RF_DEPTH` 12 | `make lane-place`, [runs/lane_seed_path.rst](runs/lane_seed_path.rst) |
| Lane scan chains | 4, flushed | 537, 536, 536, 536 flip-flops; SCAN PASS on the routed netlist | `tests/scan/run.sh lane`, [runs/scan.rst](runs/scan.rst) |
| Lane setup and hold, routed | met at SS and FF | setup +27.3 ps (SS), hold +0.9 ps (FF), 0 slew misses | `signoff run signoff/wme_lane.toml`, [runs/lane_signoff.rst](runs/lane_signoff.rst) |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks pass, the rest not applicable) | same |
| Lane IR drop | at most 1% (its share of 3%) | VSS 0.73%, VDD 0.49% | same |
| Lane starting utilization, aspect | 54%, about 2:1 | 0.540 (final 0.588), 1.78 | `make signoff-checks`, [runs/project_checks.rst](runs/project_checks.rst) |
| Project layout checks | all pass | lane: outline and pin sides pass; top checks and the IR sum cannot run without a routed top | `make signoff-checks` |
| Top cells | about 12,000 | 22,775 (open) | `make top-synth`, [runs/synthesis.rst](runs/synthesis.rst) |
| Top starting utilization, aspect | 54%, about 2:1 | 0.539, 2.05 | `make top-place` floorplan report |
| Channels between partitions | at most 12 um | 11.88 and 4.48 um | same |
| Top scan chains | 4, flushed | 1,276 to 1,275 flip-flops, 5 lock-up latches; SCAN PASS flat with the lanes on the placed netlists | [runs/scan.rst](runs/scan.rst) |
| Top clock tree | clock-pin slew at most 60 ps | 50.5 ps at register pins, 63.6 ps at the `aclk` test multiplexer (estimate) | [runs/top_backend.rst](runs/top_backend.rst) |
| Top setup and hold after the tree | met | setup -235.6 ps, hold -36.8 ps at SS (open) | same |
| Top global routing | no overflow | 50,557 (open) | same |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make signoff-checks` |
| Top sign-off, flat timing | SIGNOFF PASS, met | not run (no routed top) | |

### Closed

- Specification, interface, integration notes and the review table with
  findings R1 to R19, each with its test or run. RTL freeze.
- Bit-exact reference model with self-checks, and its generated cases.
- RTL of every unit at full size, pipelined for 1.0667 ns, with SRAMs, clock
  gates, clock multiplexers and synchronizers behind wrappers.
- PLL LEF, Liberty (SS, TT, FF) and simulation model.
- Testbench: twelve runs pass at both levels, coverage and mutants pass, in
  CI.
- Four-state simulation: no control output is unknown after reset.
- Constraints for the `func`, `shift` and `capture` modes at both levels.
- Scan chains stitched by location at both levels, with a shift and capture
  simulation that flushes every chain.
- The lane from RTL to GDS through `make`, with its ECO stage and its timing
  views written from the routed lane.
- Project checks of utilization, aspect, channels, pin sides, PLL keep-out,
  SLVT share, IR drop across the levels and clock-pin slew
  (`make signoff-checks`), and flat timing (`make flat-timing`), each seen to
  fail on a bad input.

### Open

- The top does not route. The central channel carries about 800 west-east
  nets against about 480 usable tracks (R13), since the lanes leave the top
  no horizontal layer over them. Signals on M8 over the lanes cut the
  overflow to 864 in a trial, but the layer plan keeps M8 for power. The
  other ways are fewer west-east nets (the egress buffer and carry network)
  or a corridor through the lanes.
- The route stage of the top stops in pin access on the operation-list SRAM,
  whose pins face south after its R90 turn.
- After the clock tree the top misses setup by 235.6 ps from `out_ready` to
  the egress clock-gate enables (about 630 ps of logic behind an unregistered
  port) and hold by up to 36.8 ps between `clk` and `aclk`.
- The top holds about twice the planned 12,000 cells, mostly the egress
  buffer (2,242 flip-flops) and the carry network.
- Flat timing, the scan simulation of the routed top, the top's sign-off run
  and the forwarded-clock arrivals (R8) wait for the routed top.
- The ECO round's detailed routing over existing wires fails on this kit
  (runs/lane_signoff.rst), so a round that changes a net routes the whole
  lane again.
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
| `make lane-views` | lane ECO round, then LEF and Liberty from the routed lane, a corner a session |
| `make top-place` | top synthesis with the lanes as black boxes, floorplan, placement and scan stitching |
| `make top-final` | top clock tree, routing and GDS (does not route yet) |
| `make signoff` | both levels to GDS, then `scripts/signoff.sh`: the sign-off command at both levels, scan and four-state simulations, flat timing and `make signoff-checks` |
| `make signoff-checks` | the project's layout checks on both levels |
| `make flat-timing` | flat timing of the top with its four lanes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `tests/bench/run.sh` | builds and runs the testbench outside `signoff` |
| `tests/fourstate/run.sh` | four-state simulation in Icarus |
