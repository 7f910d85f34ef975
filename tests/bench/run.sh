#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Build the top-level testbench and run its tests
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload latency divide divide_limits banks carry carry_limits deskew backpressure axi resets pll hazards relock)
fi

# SRAM models
# The kit's models OR a write into the old word, so the copies under build/
# store the written word as the macro does.
mkdir -p $out/models
for ram in fakeram_256x64 fakeram_256x128; do
  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $kit/$ram.v > $out/models/$ram.new
  if grep -q 'mem\[addr_in\]);' $out/models/$ram.new; then
    echo "run.sh: could not correct the write of $ram"
    exit 1
  fi
  if ! cmp -s $out/models/$ram.new $out/models/$ram.v; then
    mv $out/models/$ram.new $out/models/$ram.v
  fi
done

# Design and bench files
files=(rtl/wme_pkg.sv)
for file in rtl/*_pkg.sv rtl/*.sv; do
  case " ${files[*]} " in
    *" $file "*) ;;
    *) files+=("$file") ;;
  esac
done
files+=(views/wme_pll_model.sv $out/models/fakeram_256x64.v $out/models/fakeram_256x128.v)
files+=($kit/stdcell/asap7sc7p5t_*.v)
files+=(tb/*.sv)

# Build, unless the binary is newer than every source
stale=1
if [ -x $out/obj/wme_tb ]; then
  stale=0
  for file in "${files[@]}"; do
    if [ "$file" -nt $out/obj/wme_tb ]; then
      stale=1
    fi
  done
fi
if [ $stale -eq 1 ]; then
  rm -rf $out/obj
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module wme_tb -Mdir $out/obj -o wme_tb \
    "${files[@]}" > $out/build.log 2>&1
  if [ ! -x $out/obj/wme_tb ]; then
    grep -m 20 '%Error' $out/build.log
    echo "run.sh: build failed, see $out/build.log"
    exit 1
  fi
fi

# Runs
failed=0
total=0
for test in "${tests[@]}"; do
  mkdir -p $out/$test
  start=$(date +%s.%N)
  timeout 300 $out/obj/wme_tb +test=$test +period_ns=6.4 > $out/$test/run.log 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' $out/$test/run.log | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $out/$test/run.log; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s %6.1f s  %s\n' "$test" "$verdict" "$seconds" "$(grep -m 1 '^MISMATCH' $out/$test/run.log)"
  grep '^FIGURE' $out/$test/run.log
done
printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#tests[@]}"
[ $failed -eq 0 ]
