#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prefix_bench.sh
# Top-level bench against lane 2 prefix-adder mutants
# -----------------------------------------------------------------------------
# The bench runs in a tree of its own with copies of the RTL, the bench, the
# PLL model and the cases, where a mutant of the high adder sits in lane 2's
# multiplier alone. The test divide_limits runs the case mul_carries, whose
# products go through every lane, each on a tag of its own. The target names
# the mutant and the product that must catch it:
#
#   carry35  node [3][26] held at 1, the survivor of prefix_miter.sh  tag 0
#   carry43  node [5][42] with its lower input held at 1              tag 1
#   carry51  node [5][50] with its lower input held at 1              tag 2
#   tie27    node [3][26] held at 0                                   tag 3
#
# A pass needs a failing run with an egress mismatch on a beat of that tag in
# lane 2 and in no other lane. With --control the tree keeps the original
# RTL, which must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

target=carry35
control=0
for argument in "$@"; do
  case $argument in
    --control) control=1 ;;
    carry35 | carry43 | carry51 | tie27) target=$argument ;;
    *) echo "prefix_bench: FAIL unknown argument $argument"; exit 1 ;;
  esac
done
case $target in
  carry35) mutation="--value 1";                               tag=0 ;;
  carry43) mutation="--value 1 --level 5 --index 42 --lower";  tag=1 ;;
  carry51) mutation="--value 1 --level 5 --index 50 --lower";  tag=2 ;;
  tie27)   mutation="--value 0";                               tag=3 ;;
esac

name=$target
if [ $control -eq 1 ]; then
  name=${target}_control
fi
out=${MUTANT_OUT:-build/mutants/prefix_bench_$name}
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
if [ $control -eq 0 ]; then
  if ! python3 tests/mutants/prefix_mutant.py rtl $tree/rtl $mutation --lane2; then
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
if ! python3 - $out/bench/divide_limits/run.log tests/cases/mul_carries/p0_out.hex $tag $status <<'END'
import re
import sys

log, expected_file, tag, status = sys.argv[1:]
case_beats = {(int(line[0], 16) & 3, line.strip()[1:].lower()) for line in open(expected_file) if line.strip()}
pattern = re.compile(r"MISMATCH egress: beat \d+: got .* data ([0-9a-fx]{32}), expected last \d tag (\d) data ([0-9a-f]{32})")
caught = set()
for line in open(log):
    match = pattern.search(line)
    if not match:
        continue
    got, expected_tag, expected = match.groups()
    lanes = [lane for lane in range(4) if got[24 - 8 * lane:32 - 8 * lane] != expected[24 - 8 * lane:32 - 8 * lane]]
    print(f"mismatch in lanes {lanes} on tag {expected_tag}: got {got}, expected {expected}")
    if lanes != [2]:
        sys.exit(1)
    if (int(expected_tag), expected) in case_beats:
        caught.add(int(expected_tag))
print(f"mul_carries tags with a mismatch: {sorted(caught) if caught else 'none'}")
sys.exit(0 if int(tag) in caught and status != "0" else 1)
END
then
  echo "prefix_bench: FAIL the bench did not catch the $target mutant in lane 2 on mul_carries tag $tag"
  exit 1
fi
echo "prefix_bench: PASS the bench fails on mul_carries tag $tag in lane 2 ($target)"
exit 0
