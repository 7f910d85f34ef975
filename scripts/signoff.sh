#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh
# Sign-off runs and project checks of both levels
# -----------------------------------------------------------------------------
set -u -o pipefail
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
threads=${SIGNOFF_THREADS:-8}
lane_results=build/wme_lane/results/asap7/wme_lane/${variant}_eco
top_results=build/wme_top/results/asap7/wme_top/${variant}_eco
log=build/signoff_logs/$variant
mkdir -p "$log"
failed=()

# $1 name, rest command. A failing step is listed and the next one runs.
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    tail -n 3 "$log/$name.log"
  else
    tail -n 12 "$log/$name.log"
    failed+=("$name")
  fi
}

# --- Sign-off command ------------------------------------------------------------
# SIGNOFF OPEN exits 0 with every failure on the pending list, so the verdict
# line decides.
verdict() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" -j "$threads" --out "$out" "$@" || return 1
}
step signoff_lane verdict signoff/wme_lane.toml build/signoff/wme_lane \
  -D results=$lane_results
step signoff_top verdict signoff/wme_top.toml build/signoff/wme_top \
  -D results=$top_results -D lane_results=$lane_results

# --- Simulations -----------------------------------------------------------------
step scan_lane tests/scan/run.sh lane $lane_results/6_final.v --out build/scan/final_lane
step scan_top tests/scan/run.sh top $top_results/6_final.v \
  --lane-netlist $lane_results/6_final.v --out build/scan/final_top
step fourstate tests/fourstate/run.sh

# --- Timing and layout targets -----------------------------------------------------
step flat_timing make flat-timing LANE_RESULTS=$PWD/$lane_results TOP_RESULTS=$PWD/$top_results
step layout_checks make signoff-checks LANE_RESULTS=$PWD/${lane_results%_eco} \
  LANE_FINAL_ODB=$PWD/$lane_results/6_final.odb TOP_RESULTS=$PWD/${top_results%_eco} \
  TOP_FINAL_ODB=$PWD/$top_results/6_final.odb

# --- Hand-off views --------------------------------------------------------------
step handoff make handoff VARIANT=$variant

for name in signoff_lane signoff_top; do
  grep -h "^SIGNOFF" "$log/$name.log"
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff: every step passed"
  exit 0
fi
echo "signoff: failed: ${failed[*]}"
exit 1
