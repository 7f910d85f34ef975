#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Scan shift and capture simulation of a final netlist
# -----------------------------------------------------------------------------
set -u -o pipefail

usage() {
  echo "usage: tests/scan/run.sh lane NETLIST [--order FILE] [--out DIR]"
  echo "       tests/scan/run.sh top NETLIST --lane-netlist NETLIST [--order FILE] [--lane-order FILE] [--out DIR]"
  echo "A NETLIST ending in .odb is written out as Verilog first. The chain order"
  echo "defaults to 3_2_scan_order.txt beside the netlist."
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ $# -ge 2 ] || usage
level=$1
netlist=$2
shift 2
order=""
lane_netlist=""
lane_order=""
out=build/scan/sim_$level
while [ $# -gt 0 ]; do
  case $1 in
    --order)        order=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --lane-order)   lane_order=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    *)              usage ;;
  esac
done
case $level in
  lane) top=wme_lane ;;
  top)  top=wme_top; [ -n "$lane_netlist" ] || usage ;;
  *)    usage ;;
esac

fail() {
  echo "SCAN FAIL: $*" >&2
  exit 1
}

# --- Tools and inputs ----------------------------------------------------------
for tool in iverilog vvp yosys python3 openroad; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $out

# A database is written out as Verilog, physical cells left out
netlist_of() {
  local source=$1 name=$2
  [ -f "$source" ] || fail "$source is missing"
  case $source in
    *.odb)
      echo "read_db $source" > $out/$name.tcl
      echo "write_verilog $out/$name.v" >> $out/$name.tcl
      openroad -no_splash -exit $out/$name.tcl > $out/$name.log 2>&1 || fail "openroad could not write $source"
      echo $out/$name.v ;;
    *)
      echo $source ;;
  esac
}

design_netlist=$(netlist_of "$netlist" design) || exit 1
[ -n "$order" ] || order=$(dirname "$netlist")/3_2_scan_order.txt
[ -f "$order" ] || fail "chain order $order is missing"
netlists=($design_netlist)
bench_args=(--netlist $design_netlist --top $top --order $order)
trace_args=(--netlist $design_netlist --top $top --order $order)
models=(tests/scan/scan_srams.v)
if [ $level = top ]; then
  lane_design=$(netlist_of "$lane_netlist" lane) || exit 1
  [ -n "$lane_order" ] || lane_order=$(dirname "$lane_netlist")/3_2_scan_order.txt
  [ -f "$lane_order" ] || fail "lane chain order $lane_order is missing"
  netlists+=($lane_design)
  bench_args+=(--lane-order $lane_order)
  trace_args+=(--lane-netlist $lane_design --lane-order $lane_order)
  models+=(views/wme_pll_model.sv)
fi

# --- Cell models ---------------------------------------------------------------
# Combinational cells come from the Liberty functions. The flip-flops, the
# latches and the clock gate are written by scan_bench.py.
start=$(date +%s)
if [ ! -s $out/cells_combinational.v ]; then
  script=""
  for vt in LVT RVT; do
    for group in AO INVBUF OA SIMPLE; do
      lib=$(ls $libraries/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -n 1)
      [ -n "$lib" ] || fail "no $group $vt Liberty"
      zcat -f $lib > $out/${group}_${vt}.lib
      script+="read_liberty -ignore_miss_func $out/${group}_${vt}.lib; "
    done
  done
  yosys -q -p "$script write_verilog -noattr $out/cells_raw.v" > $out/yosys.log 2>&1 || fail "yosys could not read the Liberty files"
  { echo '`timescale 1ns/1ps'; cat $out/cells_raw.v; } > $out/cells_combinational.v
  rm -f $out/*.lib $out/cells_raw.v
fi
python3 tests/scan/scan_bench.py models --output $out/cells_sequential.v \
  --combinational $out/cells_combinational.v --netlists "${netlists[@]}" || fail "cell models"

# --- Bench and simulation ------------------------------------------------------
rm -f $out/capture.vcd
python3 tests/scan/scan_bench.py bench --output $out/scan_tb.v --snapshot $out/capture.vcd "${bench_args[@]}" \
  || fail "bench generation"
iverilog -g2012 -s scan_tb -o $out/scan_tb.vvp \
  $out/cells_combinational.v $out/cells_sequential.v "${models[@]}" "${netlists[@]}" $out/scan_tb.v \
  > $out/build.log 2>&1 || { grep -i error $out/build.log | head -n 20; fail "iverilog, see $out/build.log"; }
built=$(date +%s)

timeout 3600 vvp -n $out/scan_tb.vvp > $out/run.log 2>&1
status=$?
finished=$(date +%s)
grep -e '^SHIFT' -e '^LOAD' -e '^CAPTURE [^U]' -e '^SCAN FAIL' $out/run.log | head -n 60
echo "run.sh: build $((built - start)) s, simulation $((finished - built)) s"
[ $status -eq 0 ] || fail "vvp exit $status, see $out/run.log"
[ "$(grep -c '^SCAN PASS' $out/run.log)" = 1 ] || fail "simulation, see $out/run.log"

# --- Sources of unknown capture data ---------------------------------------------
python3 tests/scan/scan_bench.py trace --output $out/unknown_sources.txt --log $out/run.log \
  --snapshot $out/capture.vcd --models $out/cells_combinational.v $out/cells_sequential.v "${models[@]}" \
  "${trace_args[@]}" > $out/trace.log 2>&1
status=$?
grep '^UNKNOWN' $out/trace.log | head -n 60
[ $status -eq 0 ] || fail "unknown capture data not traced to an accepted source, see $out/trace.log"
[ "$(grep -c '^UNKNOWN PASS' $out/trace.log)" = 1 ] || fail "no trace result, see $out/trace.log"
echo "SCAN PASS"
