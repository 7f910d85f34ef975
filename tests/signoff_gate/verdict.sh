#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# verdict.sh
# The level step of make signoff passes on SIGNOFF PASS alone
# -----------------------------------------------------------------------------
# scripts/signoff_verdict.sh runs against a stand-in signoff command that
# prints a given last line and exits with a given status. Only SIGNOFF PASS
# with exit status 0 may pass; SIGNOFF OPEN and SIGNOFF PARTIAL, which the
# command ends with exit status 0, must fail, as must a run with no verdict.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/signoff" <<'STUB'
#!/usr/bin/env bash
printf '%b' "$STUB_OUTPUT"
exit "$STUB_STATUS"
STUB
chmod +x "$work/signoff"

status=0
# $1 expected result (pass or fail), $2 output, $3 exit status
expect() {
  local result
  if PATH="$work:$PATH" STUB_OUTPUT=$2 STUB_STATUS=$3 \
       scripts/signoff_verdict.sh signoff/wme_lane.toml "$work/out" 1 > "$work/log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" != "$1" ]; then
    echo "verdict: FAIL, '$2' with exit status $3 gave $result, expected $1"
    status=1
  fi
}
expect pass 'timing   PASS\nSIGNOFF PASS (28 checks)\n' 0
expect pass 'SIGNOFF PASS (28 checks)\n\n' 0
expect fail 'mutants  FAIL (pending)\nSIGNOFF OPEN (1 pending)\n' 0
expect fail 'SIGNOFF PARTIAL (--only)\n' 0
expect fail 'SIGNOFF FAIL\n' 1
expect fail 'SIGNOFF PASS\nnote: a line after the verdict\n' 0
expect fail '' 0
expect fail 'SIGNOFF PASS\n' 3
if [ $status -eq 0 ]; then
  echo "verdict: PASS, 8 cases (2 pass, 6 fail as expected)"
fi
exit $status
