# -----------------------------------------------------------------------------
# stage_summary.awk
# Worst arrival and slack of each stage from an STA log
# -----------------------------------------------------------------------------
/^ENDPOINTS/ {
  print
}

/^STAGE/ {
  stage   = $2
  arrival = ""
}

/data arrival time$/ && stage != "" && arrival == "" {
  arrival = $1
}

/slack \(/ && stage != "" {
  printf "STAGE %s arrival %s slack %s\n", stage, arrival, $1
  found[stage] = 1
  stage = ""
}

END {
  for (number = 1; number <= 3; number++) {
    if (!(number in found)) {
      printf "STAGE %d missing\n", number
      exit 1
    }
  }
}
