#!/bin/sh
# -----------------------------------------------------------------------------
# run_benches.sh
# Build and run the top datapath testbenches
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
seed=${2:-1}
bench_dir=$root/tests/topdata
out=$root/build/topdata/sim_$(basename "$rtl")_$seed
status=0

run_bench() {
  name=$1
  shift
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY \
       --top-module "$name" -Mdir "$out/$name/obj" "$@" \
       > "$out/$name/build.log" 2>&1; then
    echo "FAIL $name: build, see $out/$name/build.log"
    status=1
    return
  fi
  "$out/$name/obj/V$name" +seed="$seed" > "$out/$name/run.log" 2>&1
  if grep -q "^PASS $name" "$out/$name/run.log" && ! grep -q "ERROR" "$out/$name/run.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: see $out/$name/run.log"
    status=1
  fi
}

run_bench tb_aligner \
  "$rtl/wme_sram_256x128.sv" "$rtl/wme_aligner_queue.sv" "$rtl/wme_aligner.sv" \
  "$bench_dir/fakeram_256x128.sv" "$bench_dir/tb_aligner.sv"

run_bench tb_egress \
  "$rtl/wme_egress.sv" "$bench_dir/tb_egress.sv"

run_bench tb_carry_network \
  "$rtl/wme_carry_column.sv" "$rtl/wme_carry_network.sv" "$bench_dir/tb_carry_network.sv"

exit $status
