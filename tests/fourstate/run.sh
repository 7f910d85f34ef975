#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Four-state Icarus simulation of wme_top after reset
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/fourstate
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p $out/models $out/converted

# SRAM models without their specify blocks, which Icarus does not parse
models=()
for model in $kit/fakeram_256x64.v $kit/fakeram_256x128.v; do
  sed '/^\s*specify/,/^\s*endspecify/d' $model > $out/models/$(basename $model)
  models+=($out/models/$(basename $model))
done
models+=($kit/stdcell/asap7sc7p5t_*.v)

rtl=(rtl/wme_pkg.sv)
for file in rtl/*_pkg.sv rtl/*.sv; do
  case " ${rtl[*]} " in
    *" $file "*) ;;
    *) rtl+=("$file") ;;
  esac
done

compile() {
  iverilog -g2012 -DNO_CONCURRENT_ASSERTIONS -s wme_fourstate_tb -o $out/wme_fourstate_tb.vvp "$@" \
    views/wme_pll_model.sv "${models[@]}" tests/fourstate/wme_fourstate_tb.sv > $out/build.log 2>&1
}

# An RTL module that Icarus cannot read is elaborated and flattened by Yosys
# into plain Verilog first, and the run says so. Icarus only warns on constant
# selects in always_* processes and on the cells' ifnone paths.
built=0
for round in 1 2 3 4 5 6 7 8; do
  compile "${rtl[@]}"
  if [ $? -eq 0 ]; then
    built=1
    break
  fi
  rejected=$(grep '^rtl/[a-z0-9_]*\.sv:' $out/build.log | grep -v 'constant selects' | cut -d: -f1 | sort -u)
  if [ -z "$rejected" ]; then
    break
  fi
  for file in $rejected; do
    module=$(basename $file .sv)
    echo "run.sh: $file is elaborated by Yosys for Icarus"
    yosys -q -p "read_slang ${rtl[*]} $out/models/fakeram_256x64.v $out/models/fakeram_256x128.v --top $module; proc; flatten; opt_clean; write_verilog -noattr $out/converted/$module.v" \
      > $out/converted/$module.log 2>&1
    if [ $? -ne 0 ]; then
      echo "run.sh: Yosys could not elaborate $file, see $out/converted/$module.log"
      exit 1
    fi
    rtl=("${rtl[@]/$file/$out/converted/$module.v}")
  done
done
if [ $built -eq 0 ]; then
  grep -v 'constant selects' $out/build.log | head -n 20
  echo "run.sh: build failed, see $out/build.log"
  exit 1
fi

# Extra arguments reach the simulation, for example +unknown_mode
timeout 600 vvp -n $out/wme_fourstate_tb.vvp "$@" > $out/run.log 2>&1
status=$?
grep -e '^FOURSTATE' -e '^unknown' $out/run.log
last=$(grep '^FOURSTATE' $out/run.log | tail -n 1)
if [ $status -ne 0 ] || [ "${last%%:*}" != "FOURSTATE PASS" ]; then
  exit 1
fi
