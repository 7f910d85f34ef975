#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_met.sh [--worst] REPORT
# Whether the ECO stage's last extracted figures meet setup, hold, slew and
# capacitance at every corner
# -----------------------------------------------------------------------------
# Reads the last 'after <corner>' line of each corner that eco.tcl wrote to
# the ECO report (7_eco.rpt). Exit status: 0 met, 1 missed, 2 the report is
# missing, holds no such line, or a line does not parse.
# With --worst it prints one line instead, the worst setup and hold slack
# over the corners and the sum of slew and capacitance misses:
# 'worst setup S hold H misses N', and exits 0, or 2 as above.
set -u
worst=0
if [ "${1:-}" = "--worst" ]; then
  worst=1
  shift
fi
report=${1:?usage: eco_met.sh [--worst] REPORT}
if [ ! -r "$report" ]; then
  echo "eco_met: $report cannot be read" >&2
  exit 2
fi
awk -v worst=$worst '
  $1 == "after" && $2 != "the" { last[$2] = $0 }
  END {
    if (length(last) == 0) { print "eco_met: no after line in " FILENAME > "/dev/stderr"; exit 2 }
    status = 0
    first = 1
    for (corner in last) {
      n = split(last[corner], f, /[ \t]+/)
      # after CORNER setup S ps tns T ps hold H ps hold_tns HT ps slew N cap M (18 fields)
      if (n != 18 || f[3] != "setup" || f[9] != "hold" || f[15] != "slew" || f[17] != "cap" ||
          f[4] !~ /^-?[0-9]+\.[0-9]+$/ || f[10] !~ /^-?[0-9]+\.[0-9]+$/ ||
          f[16] !~ /^[0-9]+$/ || f[18] !~ /^[0-9]+$/) {
        print "eco_met: cannot parse: " last[corner] > "/dev/stderr"; exit 2
      }
      missed = (f[4] + 0 < 0) || (f[10] + 0 < 0) || (f[16] + 0 > 0) || (f[18] + 0 > 0)
      if (first || f[4] + 0 < setup) setup = f[4] + 0
      if (first || f[10] + 0 < hold) hold = f[10] + 0
      misses += f[16] + f[18]
      first = 0
      if (!worst)
        printf "eco_met: %-4s setup %s ps, hold %s ps, slew %s, cap %s: %s\n", \
          corner, f[4], f[10], f[16], f[18], missed ? "missed" : "met"
      if (missed) status = 1
    }
    if (worst) { printf "worst setup %.1f hold %.1f misses %d\n", setup, hold, misses; exit 0 }
    exit status
  }' "$report"
