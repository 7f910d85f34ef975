# Baalbek-WME

Baalbek-WME is the waveform math engine of an oscilloscope acquisition ASIC.
It computes sums, differences, products, quotients, integrals and derivatives
of two interleaved 16-bit channel records and delivers them as FP32 beats next
to the raw channels. The block runs at 937.5 MHz from an integrated PLL in
ASAP7, as a top level (`wme_top`) with four identical hardened lane partitions
(`wme_lane`) and 19 SRAMs.

![Placed top with its four lanes](runs/wme_top_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is at the trial-netlist stage: full-size RTL, testbench, reference
model, constraints, and both levels synthesized and placed at 1.0667 ns. The
lane has also been taken through its clock tree, routing and GDS on a variant
of its flow, and has had a first sign-off run. The top's clock tree, routing
and GDS, scan stitching and flat timing are the next stage. **Nothing is
signed off yet.**

The figures below come from runs on the tree at commit `c89bd15` unless a row says
otherwise. Placement figures are at the slow corner with 5% derates, 35 ps
setup uncertainty and ideal clocks, and rest on the kit's typical-only SRAM
model, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Results per 1000 cycles, add and multiply workload | at least 3990 | 4000 | `signoff run signoff/wme_top.toml --only bench` (`+test=workload`) |
| Add latency, west port to east port | at most 16 cycles | 10 | same run (`+test=latency`) |
| Divide error | within 1 ulp | 0.61 ulp worst | model self-check, 200,000 random pairs; bench checks every quotient |
| Testbench runs, top and lane | all pass | 12 of 12 at both levels | `signoff run ... --only lock,design,bench` |
| Coverage, lines and branches | 90% | passes | `signoff run signoff/wme_top.toml --only coverage` |
| Mutants caught | 85% all, 70% control | 28 of 30, 18 of 20 | `--only mutants`, [runs/function.rst](runs/function.rst) |
| Lane cells | about 24,000 | 24,428 at `RF_DEPTH` 12 | `make lane-place`, [runs/lane_seed_path.rst](runs/lane_seed_path.rst) |
| Lane setup slack at placement | no worse than -53 ps | -28.5 ps (TNS -251 ps) | `make lane-place` |
| Lane starting utilization, aspect | 54%, about 2:1 | 0.540, 1.80 | `make lane-place` floorplan report |
| Top cells | about 12,000 | 22,775 (open) | `make top-synth`, [runs/synthesis.rst](runs/synthesis.rst) |
| Top setup slack at placement | no worse than -53 ps | -26.5 ps (TNS -369 ps) | `make top-place`, [runs/top_placement.rst](runs/top_placement.rst) |
| Top starting utilization, aspect | 54%, about 2:1 | 0.539, 2.05 | `make top-place` floorplan report |
| Channels between partitions | at most 12 um | 11.88 and 4.48 um | same |
| Central channel, busiest cut | nets within usable tracks | 784 against 570 (open) | same |
| SLVT share | at most 25% | 0% (LVT and RVT only) | synthesis and placement settings |
| Lane after routing | no overflow, setup and hold met | overflow 0, 0 routing violations, setup +18.1 ps, hold +7.4 ps (FF) | `make lane-final VARIANT=backend`, `signoff run signoff/wme_lane.toml -D results=...`, [runs/lane_backend.rst](runs/lane_backend.rst) |
| Lane sign-off | SIGNOFF PASS | no verdict yet: timing, DRC, LVS, IR drop and most checks pass; structure since fixed; gate simulation fails 24 of 24 runs from random starts at the first lock (open, see signoff/pending) | same |
| Top sign-off | SIGNOFF PASS | not run | next stage |

### Closed

- Specification, interface, integration notes and the review table with
  findings R1 to R19, each with its test or run.
- Bit-exact reference model with self-checks, and its generated cases.
- RTL of every unit at full size, pipelined for 1.0667 ns, with SRAMs, clock
  gates, clock multiplexers and synchronizers behind wrappers.
- PLL LEF, Liberty (SS, TT, FF) and simulation model.
- Testbench: twelve runs pass at both levels, coverage and mutants pass.
- Four-state simulation: no control output is unknown after reset.
- Constraints for the `func`, `shift` and `capture` modes at both levels.
- Both levels placed within the placement timing target, through `make`.

### Open

- The top holds about twice the planned 12,000 cells, mostly the egress
  buffer (2,242 flip-flops) and the carry network.
- The top's central channel: after placement 784 west-east nets cross its
  worst cut against 570 usable tracks (R13), because the egress registers
  spill from the east strip into the channel.
- Scan chains are swapped in but not stitched, so the lanes' `scan_out`
  ports are constant and scan capture is not simulated (R11).
- From a random start state an AXI4-Lite handshake register can still hold
  its start value when the lock term opens the outputs at the first lock, so
  gate simulation fails on the assertion `lock_ok_rise_quiet`.
- The top's clock tree, routing and GDS, flat timing and the full
  `signoff run` at both levels.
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
| `make ci` | the test command: model self-checks, case regeneration, testbench, coverage and mutants at both levels, the lane's flow through placement, early constraint checks of both levels, floorplan targets |
| `make lane-place` | lane synthesis, scan swap, floorplan, power grid and placement |
| `make lane-views` | lane LEF and Liberty from the placed database |
| `make top-place` | top synthesis with the lanes as black boxes, floorplan and placement |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `tests/bench/run.sh` | builds and runs the testbench outside `signoff` |
| `tests/fourstate/run.sh` | four-state simulation in Icarus |
