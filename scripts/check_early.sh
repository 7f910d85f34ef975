#!/bin/sh
# -----------------------------------------------------------------------------
# check_early.sh
# Early constraint and tap checks of both levels
# -----------------------------------------------------------------------------
cd "$(dirname "$0")/.." || exit 1

lane_placed=${1:-build/wme_lane/results/asap7/wme_lane/base/3_place.odb}
top_netlist=${2:-build/wme_top/results/asap7/wme_top/base/1_2_yosys.v}

status=0

# Placed lane
if [ -s "$lane_placed" ]; then
  signoff run signoff/wme_lane.toml --early "$lane_placed" || status=1
else
  echo "check_early: no placed lane database at $lane_placed"
  status=1
fi

# Synthesized top
if [ -s "$top_netlist" ]; then
  signoff run signoff/wme_top.toml --early "$top_netlist" || status=1
else
  echo "check_early: no top netlist at $top_netlist"
  status=1
fi

if [ "$status" -ne 0 ]; then
  echo "check_early: FAIL"
else
  echo "check_early: PASS"
fi
exit "$status"
