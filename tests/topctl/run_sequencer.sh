#!/bin/sh
# -----------------------------------------------------------------------------
# run_sequencer.sh
# Builds and runs the sequencer development bench
# -----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../.."
out=build/topctl/tb_sequencer
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sequencer -Mdir $out/obj \
  -f tests/topctl/sequencer.f tests/topctl/fakeram_256x64_model.v tests/topctl/tb_sequencer.sv \
  > $out/build.log 2>&1
$out/obj/Vtb_sequencer | tee $out/run.log
grep -q "SUMMARY errors=0" $out/run.log
