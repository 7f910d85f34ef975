#!/bin/sh
# -----------------------------------------------------------------------------
# run_lane_tb.sh
# Builds and runs the lane testbench
# -----------------------------------------------------------------------------
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT:-$root/build/lane/tb}
units=${UNITS:-$(ls "$root"/rtl/wme_fp_*.sv "$root"/rtl/wme_recip_*.sv)}
seed=${SEED:-7}

rm -rf "$out/obj"
mkdir -p "$out"

python3 "$here/lane_cases.py" "$out/directed"
python3 "$here/lane_cases.py" "$out/random" --program random --count 3000 --seed "$seed"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_tb -Mdir "$out/obj" -o lane_tb \
  "$root/rtl/wme_pkg.sv" "$root/rtl/wme_sram_256x64.sv" "$root"/rtl/wme_lane*.sv \
  $units "$here/fakeram_256x64.sv" "$here/lane_tb.sv" > "$out/build.log" 2>&1

# A run passes only with a zero exit code and its pass line
status=0
for program in directed random; do
  if "$out/obj/lane_tb" +vectors="$out/$program" > "$out/$program.log" 2>&1 \
     && grep -q "LANE TB PASS" "$out/$program.log"; then
    grep "LANE TB PASS" "$out/$program.log"
  else
    status=1
    echo "$program: FAIL"
    grep -E "ERROR|FAIL|Error" "$out/$program.log" | head -n 20
  fi
done
exit $status
