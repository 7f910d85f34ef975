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
seeds=${SEEDS:-7}

rm -rf "$out/obj"
mkdir -p "$out"

programs="directed"
python3 "$here/lane_cases.py" "$out/directed"
for seed in $seeds; do
  python3 "$here/lane_cases.py" "$out/random_$seed" --program random --count 3000 --seed "$seed"
  programs="$programs random_$seed"
done
python3 "$here/lane_cases.py" "$out/corrupt" --corrupt

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_tb -Mdir "$out/obj" -o lane_tb \
  "$root/rtl/wme_pkg.sv" "$root/rtl/wme_sram_256x64.sv" "$root"/rtl/wme_lane*.sv \
  $units "$here/fakeram_256x64.sv" "$here/lane_tb.sv" > "$out/build.log" 2>&1

# A run passes only with a zero exit code and its pass line
status=0
for program in $programs; do
  if "$out/obj/lane_tb" +vectors="$out/$program" > "$out/$program.log" 2>&1 \
     && grep -q "LANE TB PASS" "$out/$program.log"; then
    echo "$program: $(grep "LANE TB PASS" "$out/$program.log")"
  else
    status=1
    echo "$program: FAIL"
    grep -E "ERROR|FAIL|Error" "$out/$program.log" | head -n 20
  fi
done

# The bench must reject the directed program with one wrong expected result
if "$out/obj/lane_tb" +vectors="$out/corrupt" > "$out/corrupt.log" 2>&1 \
   || ! grep -q "LANE TB FAIL" "$out/corrupt.log"; then
  status=1
  echo "corrupt: FAIL, the bench accepted a wrong expected result"
else
  echo "corrupt: rejected as expected"
fi
exit $status
