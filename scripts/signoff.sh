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

# $1 name, rest command. Each step runs in the background with its own log
# and status file; wait_steps waits for the running ones and lists those
# that failed, and the next group starts.
running=()
step() {
  local name=$1
  shift
  ( if "$@" > "$log/$name.log" 2>&1; then echo 0; else echo 1; fi > "$log/$name.status" ) &
  running+=("$name")
}

wait_steps() {
  wait
  local name
  for name in "${running[@]}"; do
    echo "== $name"
    if [ "$(cat "$log/$name.status" 2>/dev/null)" = 0 ]; then
      tail -n 3 "$log/$name.log"
    else
      tail -n 12 "$log/$name.log"
      failed+=("$name")
    fi
  done
  running=()
}

# --- Sign-off command, simulations and flat timing -----------------------------------
# A level's step passes only where its run ends in SIGNOFF PASS
# (signoff_verdict.sh); SIGNOFF OPEN and SIGNOFF PARTIAL exit 0 and fail the
# step. The lane's sign-off run comes first: the top's run judges the lane's
# GDS by it (levels) and takes the lane's power from it. Run beside the
# lane's, the closing run of feef73d read 'no run of its own has judged this
# GDS' and 29.9 mW against 125.4 mW. The simulations, flat timing and the
# hand-off run beside the lane's run.
verdict=scripts/signoff_verdict.sh
side_threads=$(( threads / 4 > 0 ? threads / 4 : 1 ))
lane_threads=$(( threads - side_threads > 0 ? threads - side_threads : 1 ))
step signoff_lane $verdict signoff/wme_lane.toml build/signoff/wme_lane $lane_threads \
  -D results=$lane_results
step scan_lane tests/scan/run.sh lane $lane_results/6_final.v --out build/scan/final_lane
step scan_top tests/scan/run.sh top $top_results/6_final.v \
  --lane-netlist $lane_results/6_final.v --out build/scan/final_top
step fourstate tests/fourstate/run.sh
step flat_timing make flat-timing LANE_RESULTS=$PWD/$lane_results TOP_RESULTS=$PWD/$top_results
step handoff make handoff VARIANT=$variant
wait_steps
# --- Top sign-off ------------------------------------------------------------------
step signoff_top $verdict signoff/wme_top.toml build/signoff/wme_top $threads \
  -D results=$top_results -D lane_results=$lane_results
wait_steps
# --- Layout targets ----------------------------------------------------------------
# The layout checks read both sign-off runs above.
step layout_checks make signoff-checks LANE_RESULTS=$PWD/${lane_results%_eco} \
  LANE_FINAL_ODB=$PWD/$lane_results/6_final.odb TOP_RESULTS=$PWD/${top_results%_eco} \
  TOP_FINAL_ODB=$PWD/$top_results/6_final.odb
wait_steps
for name in signoff_lane signoff_top; do
  grep -h "^SIGNOFF" "$log/$name.log"
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff: every step passed"
  exit 0
fi
echo "signoff: failed: ${failed[*]}"
exit 1
