#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing.sh
# Flat timing of every sign-off mode and corner
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

: "${LANE_RESULTS:=build/wme_lane/results/asap7/wme_lane/base}"
: "${TOP_RESULTS:=build/wme_top/results/asap7/wme_top/base}"
: "${FLAT_DIR:=build/flat_timing/$(basename "$TOP_RESULTS")-$(basename "$LANE_RESULTS")}"
: "${LANE_NETLIST:=$LANE_RESULTS/6_final.v}"
: "${TOP_NETLIST:=$TOP_RESULTS/6_final.v}"
: "${LANE_SPEF:=$FLAT_DIR/wme_lane.spef}"
: "${TOP_SPEF:=$FLAT_DIR/wme_top.spef}"
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

failed=0

# =============================================================================
# Modes
# =============================================================================
# Each mode at each of its corners, with its SDC files, as the top's sign-off
# configuration lists them, one session a line. The flat session departs
# from sign-off where the lanes are netlists (port budgets, escaped names and
# clock gates held open, each set out in flat_timing.tcl).
: "${FLAT_CONFIG:=signoff/wme_top.toml}"
if ! sessions=$(python3 - "$FLAT_CONFIG" <<'END'
import sys
import tomllib


def modes_of(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    found = list(config.get("mode", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += modes_of(name)
    return found


modes = modes_of(sys.argv[1])
if not modes:
    sys.exit(f"{sys.argv[1]} lists no mode")
for mode in modes:
    if mode.get("vars"):
        sys.exit(f"mode {mode['name']} sets variables, which the flat session does not")
    if not mode.get("sdc") or any(" " in file for file in mode["sdc"]):
        sys.exit(f"mode {mode['name']} has no SDC list of plain paths")
    for corner in mode.get("corners") or ["SS", "TT", "FF"]:
        print(mode["name"], corner, *mode["sdc"])
END
); then
  echo "flat_timing: FAIL the modes of $FLAT_CONFIG are unreadable"
  exit 1
fi

# =============================================================================
# Sessions
# =============================================================================
# One mode and one corner a session, since a session with several corners
# mixes their clock latencies. Two threads in all, shared by FLAT_JOBS
# sessions at a time.
: "${FLAT_JOBS:=1}"
threads=$(( FLAT_JOBS >= 2 ? 1 : 2 ))

session() {
  local mode=$1 corner=$2
  shift 2
  local out=$FLAT_DIR/${mode}_$corner
  rm -rf "$out"
  mkdir -p "$out"
  FLAT_STEP=time FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out/flat FLAT_THREADS=$threads \
  FLAT_LANE_NETLIST=$LANE_NETLIST FLAT_TOP_NETLIST=$TOP_NETLIST \
  FLAT_LANE_SPEF=$LANE_SPEF FLAT_TOP_SPEF=$TOP_SPEF FLAT_SDC="$*" \
    sta -no_splash -no_init -threads $threads -exit scripts/flat_timing.tcl < /dev/null > "$out/sta.log" 2>&1
  echo $? > "$out/status"
}

while read -r mode corner sdcs; do
  while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do
    wait -n
  done
  echo "== $mode $corner: $sdcs"
  session "$mode" "$corner" $sdcs &
done <<< "$sessions"
wait

while read -r mode corner sdcs; do
  out=$FLAT_DIR/${mode}_$corner
  echo "== $mode $corner"
  grep "^flat_timing:" "$out/sta.log" || tail -n 5 "$out/sta.log"
  if [ "$(cat "$out/status" 2>/dev/null)" != 0 ]; then
    failed=1
  fi
  if [ ! -s "$out/flat.summary" ]; then
    echo "flat_timing: $mode $corner wrote no summary"
    failed=1
  fi
done <<< "$sessions"

# =============================================================================
# Summary
# =============================================================================
# Slack in ps. Cross is the worst path through a lane pin, lane the worst
# path that ends inside a lane.
summary=$FLAT_DIR/summary.txt
{
  echo "Lane netlist  $LANE_NETLIST"
  echo "Top netlist   $TOP_NETLIST"
  echo "Lane SPEF     $LANE_SPEF"
  echo "Top SPEF      $TOP_SPEF"
  echo
  printf "%-8s %-6s %10s %12s %10s %12s %12s %11s %11s %10s  %s\n" \
    Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Cross setup" "Cross hold" \
    "Lane setup" "Lane hold" Verdict
  while read -r mode corner sdcs; do
    file=$FLAT_DIR/${mode}_$corner/flat.summary
    if [ ! -s "$file" ]; then
      printf "%-8s %-6s %s\n" "$mode" "$corner" "no summary"
      continue
    fi
    awk -F'\t' '{ value[$1] = $2 }
      END {
        printf "%-8s %-6s %10s %12s %10s %12s %12s %11s %11s %10s  %s\n", value["mode"], value["corner"],
          value["setup_wns"], value["setup_tns"], value["hold_wns"], value["hold_tns"],
          value["setup_cross"], value["hold_cross"], value["setup_lane"], value["hold_lane"],
          value["verdict"]
      }' "$file"
  done <<< "$sessions"
  echo
  echo "Worst paths across a lane boundary"
  while read -r mode corner sdcs; do
    file=$FLAT_DIR/${mode}_$corner/flat.summary
    [ -s "$file" ] || continue
    awk -F'\t' '{ value[$1] = $2 }
      END {
        printf "%s %s setup %s: %s -> %s\n", value["mode"], value["corner"],
          value["setup_cross"], value["setup_cross_from"], value["setup_cross_to"]
        printf "%s %s hold  %s: %s -> %s\n", value["mode"], value["corner"],
          value["hold_cross"], value["hold_cross_from"], value["hold_cross_to"]
        if (value["problems"] != "")
          printf "%s %s problems: %s\n", value["mode"], value["corner"], value["problems"]
      }' "$file"
  done <<< "$sessions"
} > "$summary"
cat "$summary"

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
