#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_verdict.sh
# One level's sign-off run, passing only on SIGNOFF PASS
# -----------------------------------------------------------------------------
# Usage: scripts/signoff_verdict.sh CONFIG OUT THREADS [signoff run options]
#
# signoff run exits 0 on SIGNOFF OPEN (every failure on the pending list) and
# on SIGNOFF PARTIAL, so its exit status alone does not decide. The level
# passes only where the run exits 0 and the last line of its output begins
# with SIGNOFF PASS.
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 CONFIG OUT THREADS [signoff run options]" >&2
  exit 2
fi
config=$1 out=$2 jobs=$3
shift 3

output=$(mktemp)
trap 'rm -f "$output"' EXIT
signoff run "$config" -j "$jobs" --out "$out" "$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}
last=$(grep -v '^[[:space:]]*$' "$output" | tail -n 1)
if [ "$status" -ne 0 ]; then
  echo "signoff_verdict: $config: signoff run exited $status"
  exit 1
fi
case "$last" in
  "SIGNOFF PASS"*)
    exit 0 ;;
  *)
    echo "signoff_verdict: $config: the run did not end in SIGNOFF PASS (last line: ${last:-none})"
    exit 1 ;;
esac
