#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh
# Checks run on every landing
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"
failed=()

# Reference model and its cases
echo "== model"
if ! PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py; then
  failed+=(model)
fi
python3 model/gen_cases.py > "$log/gen_cases.log"
if ! git diff --quiet --exit-code -- tests/cases || [ -n "$(git status --porcelain -- tests/cases)" ]; then
  echo "ci: the committed cases differ from the generator's output"
  failed+=(cases)
fi

# Function checks and the flow through placement side by side
echo "== function checks and the flow through placement, in the background"
signoff run signoff/wme_top.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_wme_top -j 3 > "$log/signoff_top.log" 2>&1 &
top_function=$!
make lane-place NUM_CORES=8 > "$log/lane_flow.log" 2>&1 &
lane_flow=$!
make top-synth NUM_CORES=2 > "$log/top_synth.log" 2>&1 &
top_synth=$!

wait $top_function || failed+=(signoff_top)
tail -n 12 "$log/signoff_top.log"

signoff run signoff/wme_lane.toml --only lock,design,bench \
  --out build/signoff/ci_wme_lane -j 4 > "$log/signoff_lane.log" 2>&1 || failed+=(signoff_lane)
tail -n 6 "$log/signoff_lane.log"

wait $lane_flow || failed+=(lane_flow)
tail -n 20 "$log/lane_flow.log"
wait $top_synth || failed+=(top_synth)
tail -n 5 "$log/top_synth.log"

# Early constraint checks of both levels
echo "== early checks"
scripts/check_early.sh > "$log/early.log" 2>&1 || failed+=(early)
grep -E "^(PASS|FAIL|SIGNOFF|check_early)" "$log/early.log"

echo "== floorplan targets of the placed lane"
grep -E "^(PASS|FAIL)" build/wme_lane/logs/asap7/wme_lane/base/3_6_check_floorplan.log || failed+=(floorplan)

# Lint of the top, the proof of the adder's equivalent mutant and the
# multiplier mutants' witnesses and proof
echo "== lint and mutant proof"
tests/topctl/lint_top.sh > "$log/lint_top.log" 2>&1 || failed+=(lint_top)
tail -n 1 "$log/lint_top.log"
tests/mutants/sticky_equiv.sh > "$log/sticky_equiv.log" 2>&1 || failed+=(sticky_equiv)
tail -n 1 "$log/sticky_equiv.log"
for target in carry35 carry43 carry51 tie27 false27; do
  tests/mutants/prefix_miter.sh $target > "$log/prefix_miter_$target.log" 2>&1 || failed+=(prefix_miter_$target)
  tail -n 1 "$log/prefix_miter_$target.log"
done

# The hand-off manifest's refusal of two Liberty files of one library name
echo "== hand-off library names"
tests/handoff/library_names.sh > "$log/library_names.log" 2>&1 || failed+=(library_names)
tail -n 1 "$log/library_names.log"

# Summary in the plain form that CI reads
total=16
if [ ${#failed[@]} -eq 0 ]; then
  echo "ci: ${total} passed, 0 failed"
  exit 0
fi
echo "ci: failed: ${failed[*]}"
echo "ci: $((total - ${#failed[@]})) passed, ${#failed[@]} failed"
exit 1
