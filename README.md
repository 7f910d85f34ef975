# Baalbek-WME

Baalbek-WME is the waveform math engine of an oscilloscope acquisition ASIC.
It computes sums, differences, products, quotients, integrals and derivatives
of two interleaved 16-bit channel records and delivers them as FP32 beats next
to the raw channels. The block runs at 937.5 MHz from an integrated PLL in
ASAP7, as a top level (`wme_top`) with four identical hardened lane partitions
(`wme_lane`) and 19 SRAMs.

![Routed top of main (the build of make signoff of 9f01e81: layout of 1fc7ec8 with the 40 x 30 um PLL in the south-west corner, after its ECO stage; scripts/layout_picture.py): four lanes, PLL, aligner and operation-list SRAMs in grey, top cells colored by unit](runs/wme_top_pll_site_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/](runs/runs.rst); the latest is [runs/pll_site.rst](runs/pll_site.rst).

## Status

**Main is not signed off: `make signoff` of `9f01e81` gave SIGNOFF PASS
for `wme_lane` and `wme_top`, and every project step passed but one, the
layout check `outline_top`, which fails on the top's starting
utilization (0.445 against 0.54, the listed miss `pll_site`)**: with the
clocking team's 40 x 30 um PLL, the PLL site of this floorplan does not
reach the utilization target ([runs/pll_site.rst](runs/pll_site.rst),
section 11). Since release 1.1 the RTL mends two defects (a micro-operation
without a destination erased the hazard entry of an earlier write-back,
and after a relock the ingress took a beat twice, each shown by a bench
test that fails on the RTL of release 1.1), `make signoff` fails on a
level that does not end in SIGNOFF PASS, and the PLL abstract has the
clocking team's outline of 40 x 30 um. The build of that run holds
the lane of `37c9244` (unchanged since; rebuilt from an empty folder on
`37c9244` it repeated release 1.1's database) and the top laid out on
`1fc7ec8`, whose stages up to routing are unchanged since, with its ECO
stage run again on this tree. Not run on main: `make signoff` from an
empty build folder on a fresh clone, and `signoff run --release`. CI
(`.ci/run` in a clean clone with an empty HOME) passed locally on
`33943be`, 16 of 16 steps.

With the 40 x 30 um PLL the top floorplan lets macro halos overlap and
keeps a 6.48 um street between aligner SRAM 1 and the lanes: the die is
329.24 x 157.68 um (51,914 um2, within 51,950 um2), but **the top starts
at 44.5% utilization against its 54% target**, since its west strip is set
by the PLL and the three SRAMs (a listed miss, row `pll_site` of
[signoff/pending](signoff/pending)). The top's ECO stage moved 14 late port
registers above their leaf buffers and gave the failing clock-gate
enable a copy of its gate behind the port's buffer: setup +1.5 ps at SS,
hold +1.7 ps at FF, no slew or capacitance miss, clk port registers from
-34.6 to +37.4 ps against the 53.3 ps window. A VDD bump over each east
lane's centre brought the top's VDD drop from 2.02% to 1.76%. Flat timing
counts the port budgets from the top's own registers, as the top's
sign-off does. The picture above and the table below are of this build.

**Signed off, release 1.1 (`5d527bd`): one `make signoff` of the release
commit on a fresh clone with an empty build folder gave SIGNOFF PASS for
`wme_lane` and `wme_top`, and every project step in it passed**
([runs/release_1_1.rst](runs/release_1_1.rst)). The run took 3 h 59 min
at the pinned thread counts (GNU time 3:59:18, exit status 0), and its
final databases are byte-identical to those of the closing run of
`7cbcd50` (runs/closure.rst, section 21), so the build repeated and that
run's layout picture, [runs/wme_top_final.png](runs/wme_top_final.png),
stands for it. `signoff run --release` gave
SIGNOFF PASS at both levels as well. The top's ECO stage ran its two repair rounds, the window
round and the slew round to -6.1 ps of setup at SS, then one closing
round, which estimates the changed nets with the wire capacitance scaled
to the extraction (ratio 1.19) and repairs to a 40 ps setup margin:
+13.2 ps of setup at SS, hold +1.1 ps at FF, no slew or capacitance miss.

Earlier: `make signoff` of `e88a966` ran twice from empty build folders
side by side (4 h 33 min); the two builds wrote the same databases at every
stage up to the top's ECO result, so the build repeats. The lane gave
SIGNOFF PASS; the top gave SIGNOFF FAIL on slack alone, setup -6.1 ps at SS
on two carry-network base registers, and flat timing failed on the same
path (section 19).

Every repair round reads better in its own session than in the extraction
after it, by 17 to 50 ps on the top of `e88a966`: the repair judges the nets
that it changes by placement estimates, which held 16% less wire
capacitance than the extraction there (section 20). The ECO rounds route
the changed nets incrementally, and a round whose incremental route leaves
violations routes the whole top again. On the placement of `d440487` the
incremental route stood at 633 and 442 violations in the central channel,
and the full route routed clean but read -62.1 ps of setup at SS against
the round's estimate of +18.5 ps (section 16). In the closing runs of
`feef73d`, `43e395b`, `e88a966` and `7cbcd50` every round routed
incrementally without a violation.

Every timing figure rests on the kit's typical-only SRAM model, so all of
them are estimates.

The table's first column comes from `make signoff` of `9f01e81` on the
build described above (its sign-off runs, scan and four-state simulations,
flat timing, layout checks and hand-off), with report lines in
[runs/excerpts/pll_site.txt](runs/excerpts/pll_site.txt); the second from
the release run of release 1.1, `make signoff` of `5d527bd` from an empty
folder, with report lines in
[runs/excerpts/release_1_1.txt](runs/excerpts/release_1_1.txt).

| Target | Limit | main, `make signoff` of `9f01e81` | release 1.1 (`5d527bd`) |
|---|---|---|---|
| Results per 1000 cycles, add and multiply workload | at least 3990 | 4000 | 4000 |
| Add latency, west port to east port | at most 16 cycles | 10 | 10 |
| Testbench runs, top and lane | all pass | pass at both levels | pass at both levels |
| Coverage, lines and branches | 90% | top 99.5% and 99.2%, lane 99.3% and 99.0% | top 99.5% and 99.2%, lane 99.3% and 99.0% |
| Mutants caught | 85% all, 70% control | top 100% and 100%; lane 96.7% and 95.0% | top 30 of 30 and 20 of 20; lane 29 of 30 and 19 of 20, survivors equivalent in the top |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 28 checks |
| Lane setup and hold | met at every corner | +5.7 ps (SS), +3.8 ps (FF) | +5.7 ps (SS), +3.8 ps (FF) |
| Lane die area | at most 9,360 um2 | 9,172.1 um2 | 9,172.1 um2 |
| Lane IR drop | at most 1% | VSS 0.92%, VDD 0.66% | VSS 0.92%, VDD 0.65% |
| Top cells | at most 45,000 | 21,467 | 21,437 |
| Top die area | at most 51,950 um2 | 51,914 um2 | 50,688 um2 |
| Top routing, DRC, LVS | clean | clean | clean |
| Top setup, func, SS | met | +1.5 ps | +13.2 ps |
| Top hold | met at SS and FF | +1.7 ps (FF) | +1.1 ps (FF) |
| Top port registers off their mean | at most 53.3 ps | 37.4 ps (`u_aligner.ingress_data[32]`, SS, flow's window report) | 42.3 ps (`u_aligner.ingress_data[5]`, SS) |
| Slew at SS | at most 320 ps | 0 pins at both levels, lane pins included (flat timing) | 0 pins at both levels, lane pins included |
| Top IR drop | at most 2% | VDD 1.76%, VSS 1.44%, VDDPLL 1.62%, VSSPLL 1.28% | VDD 1.59%, VSS 1.52%, VDDPLL 1.28%, VSSPLL 0.71% |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, `record` included | **SIGNOFF PASS**, 29 checks, `record` included (wire length 367,030 um against 366,040 um recorded) |
| Scan shift and capture, routed levels | every chain flushed | SCAN PASS at both levels (top: 20 chains, 13,512 flip-flops) | SCAN PASS at both levels (top: 20 chains, 13,512 flip-flops) |
| Four-state simulation | pass | FOURSTATE PASS, 200 samples | FOURSTATE PASS, 200 samples |
| Flat timing, every mode and corner | met | **PASS**: setup +1.5 ps (SS), hold +1.7 ps (FF); across the levels setup +5.3 ps, hold +6.5 ps | **PASS**: setup +5.7 ps (SS), hold +1.1 ps (FF); across the levels setup +9.7 ps, hold +2.2 ps |
| Layout checks and hand-off views | pass | **FAIL** on `outline_top` alone (starting utilization 0.445 against 0.54); hand-off PASS, 27 files | PASS; hand-off PASS, 27 files, one library name per Liberty file |

## Releases

Release 1.1 is commit `5d527bd`, tag `release-1.1`: the signed-off block,
with the two RTL defects mended on main since, and a PLL abstract of 30 x 40
um, not the clocking team's 40 x 30 um outline.
`make signoff` on a fresh clone with an empty build folder gave SIGNOFF
PASS at both levels with every project step passing, and `signoff run
signoff/NAME.toml --release` gave SIGNOFF PASS at both levels as well. The commands, durations,
verdicts, project scripts' results, hand-off manifest, hash comparison and
figures are in [runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.0 (`2c82945`) went out with `wme_lane` signed off and `wme_top`
at SIGNOFF FAIL ([runs/release_1_0.rst](runs/release_1_0.rst)).

### Closed

- On main, the build of `9f01e81`: `make signoff` gave SIGNOFF PASS at
  both levels on the mended RTL and the 40 x 30 um PLL, and every project
  step but the starting-utilization check passed (runs/pll_site.rst,
  sections 10 and 11); the top's ECO stage keeps a port's own buffer ahead
  of a cloned enable gate, and the final step adds a VDD bump over each
  east lane's centre.
- On main (`37c9244` and the bench commits after it): the scoreboard's
  hazard entries are written only by a micro-operation with a destination,
  and every handshake input passes the lock term, each mend shown by a bench
  test that fails on the RTL of release 1.1 (`hazards`, `relock`); a level
  of `make signoff` passes only on SIGNOFF PASS.
- The top floorplan with the 40 x 30 um PLL within the die area limit
  (`1fc7ec8`: 51,914 um2, halos shared between neighbouring macros, a 6.48
  um street at aligner SRAM 1); on it the top routed globally without
  overflow and in detail without a violation.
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
  `mul_carries`, which now holds products on each carry that the node
  feeds (bits 35, 43 and 51, and the tie at bit 27), each caught by its
  own mutant of the node in the top-level bench; the node's false carry
  into bit 27 alone changes no output by proof. The closing run of
  `43e395b` ran the case's earlier version.
- The lane from RTL to GDS through `make`, signed off from an empty build
  folder in release 1.0 and in the closing runs of `ab97867`, `feef73d`,
  `43e395b`, `e88a966` and `7cbcd50`.
- The build repeats: two `make signoff` runs of `e88a966` from empty
  folders wrote the same databases at every stage of both levels up to the
  top's ECO result (runs/closure.rst, section 19).
- Release 1.1: `make signoff` of `5d527bd` from an empty folder gave
  SIGNOFF PASS at both levels with every project step passing, with the
  same databases as the closing run of `7cbcd50`; each hand-off Liberty
  file holds a library of its own name, and the manifest step fails on
  two equal names.
- Sign-off: one `make signoff` of `7cbcd50` from an empty folder gave
  SIGNOFF PASS at both levels, with flat timing, the scan and four-state
  simulations, the layout checks and the hand-off passing
  (runs/closure.rst, section 21).
- The top from RTL to GDS through `make` from an empty folder, routed
  without overflow or router violation; ECO stage with incremental routing
  of the changed nets on the routing stage's layers, a full route when the
  incremental one leaves violations, a window round for the port registers
  and a last round that resizes drivers over the slew limit on the
  extracted parasitics; closing rounds while a figure misses, with the
  estimate's wire capacitance scaled to the extraction, a 40 ps setup
  margin, and a round that reads worse set aside (closing run of
  `7cbcd50`: one closing round, setup +13.2 ps, hold +1.1 ps, 0 slew
  pins).
- Slew at the lane pins: the lane views carry the kit's limit, so the top's
  repair and sign-off judge them, and flat timing fails on lane cells over
  their limit (none in the closing run of `7cbcd50`).
- The port-register window, measured in the flow as sign-off measures it
  (closing run of `7cbcd50`: 42.3 ps against 53.3 ps); the clock stage finds every end-of-chain lock-up latch through any run of
  buffers and checks their number against the top's chains.
- Top IR drop (build of `9f01e81`: VDD 1.76%, VSS 1.44%; west VSS bumps
  and the east lanes' VDD bumps added after the ECO stage).
- On the build of `e88a966` with the closing stage of `496ab26`: SIGNOFF
  PASS at both levels, with flat timing, the scan and four-state
  simulations, the layout checks and the hand-off passing.
- On the build of the closing run of `feef73d`: SIGNOFF PASS at both levels
  (the top's after the lane's run), with flat timing, the scan and
  four-state simulations, the layout checks and the hand-off views
  passing; earlier, the top r9 (a restart) gave SIGNOFF PASS with 29
  checks. In the closing run of `43e395b` every check of the top's
  sign-off but `record` passed.
- Scan shift and capture simulation of both routed levels, with every
  unknown capture input traced to SRAM read data.
- Project checks: layout targets, clock-tree spread, flat timing with the
  sign-off modes and slew across the levels, hand-off views (`make
  handoff`), the top's lint (`tests/topctl/lint_top.sh`).

### Open

- **The PLL site does not fit the clocking team's 40 x 30 um macro at the
  utilization target**: the top's starting utilization is 44.5% against
  its 54% target, since the west strip is set by the PLL with its halo and
  the three SRAMs, and the east strip is at its minimum (row `pll_site`).
  The flow's floorplan check reports it as a listed miss and lets the flow
  go on; the layout check `outline_top` fails on it, and with it `make
  signoff`.
- Main is not a release: `make signoff` from an empty build folder on a
  fresh clone and `signoff run --release` were not run on it, and
  release 1.1 holds both RTL defects and the 30 x 40 um PLL abstract.
- The closing rounds' 40 ps margin rests on the estimate-to-extraction gaps
  of one build (17 to 27 ps), and the closing run of `7cbcd50` wrote that
  build's databases again, so no other build has tested it; the repair
  still judges the nets that it changes by placement estimates, with no
  routed or global-route parasitics. On the build of `9f01e81` the top's
  setup at SS stands 1.5 ps inside its limit, with no closing round run,
  on estimates (typical-only SRAM model).
- The incremental detailed route of the ECO rounds keeps every unchanged
  wire. On the placement of the closing run of `d440487` it stood at 633
  and 442 violations in the central channel; the full route that then runs
  routed clean but read -62.1 ps at SS, so a placement like that one would
  not close (section 16).
- The top's clock stage inserts about 4,900 to 5,900 hold buffers (5,232
  in the closing runs of `e88a966` and `7cbcd50`; cap raised from 20% to 30% of the
  cells).
- Lane partition budgets derived from the routed top are recorded in the
  integration notes; the lane misses them and has not been rebuilt against
  them.
- 1,232 flip-flops can capture unknown SRAM read data in test mode; no
  test-mode block exists.
- The top's Liberty views differ between writes from one database in the
  forwarded-clock ports' self-related arcs (runs/release_1_1.rst,
  section 6); the cause in the model writer was not traced.
- The open items of the flow stand in [signoff/pending](signoff/pending)
  with their figures; other weaknesses are listed in the run records.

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
| `make top-eco-final` | top ECO stage on the routed top (a repair round, a window round that also sizes clock buffers above late port registers and clones failing clock-gate enable gates, a second repair round and a slew round on the extracted parasitics; a round whose incremental route leaves violations routes the whole top again and fails if violations remain), the west VSS bumps and the lanes' VDD bumps, then fill, final report and GDS of its ECO variant |
| `make signoff` | both levels to GDS with their ECO stages, then `scripts/signoff.sh`: the lane's sign-off run beside the scan and four-state simulations, flat timing and `make handoff`, then the top's sign-off run, then `make signoff-checks`; a level passes only on SIGNOFF PASS (`scripts/signoff_verdict.sh`), and SIGNOFF OPEN fails it |
| `make handoff` | hand-off views of both levels from their final databases, with a manifest |
| `make signoff-checks` | the project's layout checks on both levels |
| `make flat-timing` | flat timing of the top with its four lanes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `tests/bench/run.sh` | builds and runs the testbench outside `signoff` |
| `tests/fourstate/run.sh` | four-state simulation in Icarus |
| `FC_HANDOFF=build/handoff FC_CORNER=SS sta -no_splash -exit scripts/forwarded_clocks.tcl` | forwarded-clock lag against the port groups, from the hand-off views (integration notes, section 4) |
| `make -f Makefile -f tests/trials/aclk_stop.mk aclk-stop-trial` | trial of the clock stage's 48-buffer stop of the `aclk` chain on the clock tree result in `build/` |
