#!/bin/sh
# -----------------------------------------------------------------------------
# run_control.sh
# Builds and runs the register, clock and reset bench
# -----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../.."
out=build/topctl/tb_control
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module tb_control -Mdir $out/obj \
  -f tests/topctl/control.f \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v tests/topctl/tb_control.sv \
  > $out/build.log 2>&1
$out/obj/Vtb_control | tee $out/run.log
grep -q "SUMMARY errors=0" $out/run.log
