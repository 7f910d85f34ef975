#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prefix_bench.sh
# Top-level bench against the lane 2 prefix-adder mutant
# -----------------------------------------------------------------------------
# The bench runs in a tree of its own with copies of the RTL, the bench, the
# PLL model and the cases, where the mutant of prefix_miter.sh sits in lane
# 2's multiplier alone. The test divide_limits runs the case mul_carries,
# whose witness product goes through every lane. A pass needs a failing run
# with an egress mismatch on a beat of mul_carries in lane 2 and in no other
# lane. With --control the tree keeps the original RTL, which must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${MUTANT_OUT:-build/mutants/prefix_bench}
mkdir -p $out
out=$(cd $out && pwd)
tree=$out/tree

# Tree
rm -rf $tree
mkdir -p $tree/tests $tree/views
cp -r rtl tb $tree/
cp -r tests/bench tests/cases $tree/tests/
cp views/wme_pll_model.sv $tree/views/

# Mutant copies
if [ "${1:-}" != "--control" ]; then
  if ! python3 tests/mutants/prefix_mutant.py rtl $tree/rtl --value 1 --lane2; then
    echo "prefix_bench: FAIL no mutant copy"
    exit 1
  fi
fi

# Bench
status=0
BENCH_OUT=$out/bench $tree/tests/bench/run.sh divide_limits > $out/bench.log 2>&1 || status=$?
cat $out/bench.log

# Mismatch lanes
# The egress prints its first four mismatches only, so a failure in an
# earlier case hides those of mul_carries and fails this check.
if ! python3 - $out/bench/divide_limits/run.log tests/cases/mul_carries/p0_out.hex $status <<'END'
import re
import sys

log, expected_file, status = sys.argv[1:]
case_beats = {line.strip()[1:].lower() for line in open(expected_file) if line.strip()}
pattern = re.compile(r"MISMATCH egress: beat \d+: got .* data ([0-9a-fx]{32}), expected .* data ([0-9a-f]{32})")
caught = False
for line in open(log):
    match = pattern.search(line)
    if not match:
        continue
    got, expected = match.groups()
    lanes = [lane for lane in range(4) if got[24 - 8 * lane:32 - 8 * lane] != expected[24 - 8 * lane:32 - 8 * lane]]
    print(f"mismatch in lanes {lanes}: got {got}, expected {expected}")
    if lanes != [2]:
        sys.exit(1)
    caught |= expected in case_beats
sys.exit(0 if caught and status != "0" else 1)
END
then
  echo "prefix_bench: FAIL the bench did not catch the mutant in lane 2 on mul_carries"
  exit 1
fi
echo "prefix_bench: PASS the bench fails on mul_carries in lane 2"
exit 0
