#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# library_names.sh
# The hand-off manifest refuses two Liberty files with one library name
# -----------------------------------------------------------------------------
# Three corner views written under the design's name, as write_timing_model
# writes them, must fail the manifest; the same views renamed by
# handoff_liberty.py must pass it with three library names listed.
set -uo pipefail
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/views" "$work/same" "$work/renamed"
for corner in ss tt ff; do
  printf 'library (wme_lane) {\n  cell (wme_lane) {\n    area : 1.0 ;\n  }\n}\n' > "$work/views/$corner.lib"
  cp "$work/views/$corner.lib" "$work/same/wme_lane_$corner.lib"
  printf 'wme_lane_%s.lib\tlane-views\tcp\t%s\n' $corner "$work/views/$corner.lib" >> "$work/same.tsv"
  $python scripts/handoff_liberty.py "$work/views/$corner.lib" "$work/renamed/wme_lane_$corner.lib" \
    wme_lane_$corner > /dev/null || { echo "library_names: FAIL, handoff_liberty.py failed"; exit 1; }
done
cp "$work/same.tsv" "$work/renamed.tsv"

status=0
if $python scripts/handoff_manifest.py "$work/same" "$work/same.tsv" test > "$work/same.log" 2>&1; then
  echo "library_names: FAIL, the manifest accepted three views of one library name"
  status=1
elif ! grep -q "library wme_lane is held by wme_lane_ff.lib, wme_lane_ss.lib, wme_lane_tt.lib" "$work/same.log"; then
  echo "library_names: FAIL, the manifest failed without naming the shared library"
  cat "$work/same.log"
  status=1
fi
if ! $python scripts/handoff_manifest.py "$work/renamed" "$work/renamed.tsv" test > "$work/renamed.log" 2>&1; then
  echo "library_names: FAIL, the manifest refused the renamed views"
  cat "$work/renamed.log"
  status=1
else
  for corner in ss tt ff; do
    grep -q "wme_lane_$corner.lib  library wme_lane_$corner\$" "$work/renamed/manifest.txt" || {
      echo "library_names: FAIL, the manifest does not list library wme_lane_$corner"; status=1; }
    [ "$(tail -n +2 "$work/renamed/wme_lane_$corner.lib")" = "$(tail -n +2 "$work/views/$corner.lib")" ] || {
      echo "library_names: FAIL, the rename changed more than the library statement"; status=1; }
  done
fi
# A view with no library statement is refused
printf 'cell (x) {\n}\n' > "$work/none.lib"
if $python scripts/handoff_liberty.py "$work/none.lib" "$work/none_out.lib" x > /dev/null 2>&1; then
  echo "library_names: FAIL, handoff_liberty.py renamed a file with no library statement"
  status=1
fi
[ $status -eq 0 ] && echo "library_names: PASS"
exit $status
