#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing.sh
# Flat timing of every mode at both corners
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

modes=(func shift capture)
corners=(SS FF)
failed=0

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
  local out=$FLAT_DIR/${mode}_$corner
  rm -rf "$out"
  mkdir -p "$out"
  FLAT_STEP=time FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out/flat FLAT_THREADS=$threads \
  FLAT_LANE_NETLIST=$LANE_NETLIST FLAT_TOP_NETLIST=$TOP_NETLIST \
  FLAT_LANE_SPEF=$LANE_SPEF FLAT_TOP_SPEF=$TOP_SPEF \
  FLAT_SDC=constraints/wme_top_$mode.sdc \
    sta -no_splash -no_init -threads $threads -exit scripts/flat_timing.tcl > "$out/sta.log" 2>&1
  echo $? > "$out/status"
}

for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do
      wait -n
    done
    echo "== $mode $corner"
    session "$mode" "$corner" &
  done
done
wait

for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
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
  done
done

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
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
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
    done
  done
  echo
  echo "Worst paths across a lane boundary"
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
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
    done
  done
} > "$summary"
cat "$summary"

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
