#!/bin/sh
# -----------------------------------------------------------------------------
# lint_top.sh
# Verilator lint of the top level with all its modules
# -----------------------------------------------------------------------------
cd "$(dirname "$0")/../.."
out=build/topctl/lint
mkdir -p $out
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
others=$(ls rtl/*.sv | grep -v -x -F -f tests/topctl/top.f)
verilator --lint-only -Wall -Wno-SPECIFYIGN --timing --timescale 1ns/1ps --top-module wme_top \
  tests/topctl/lint.vlt -f tests/topctl/top.f $others views/wme_pll_model.sv \
  tests/topctl/fakeram_256x64_model.v tests/topctl/fakeram_256x128_model.v \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v > $out/lint.log 2>&1
status=$?
grep "%" $out/lint.log
echo "lint exit $status"
exit $status
