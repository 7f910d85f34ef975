# -----------------------------------------------------------------------------
# check_floorplan.tcl
# The top's floorplan check with its listed misses
# -----------------------------------------------------------------------------
# The shared check (scripts/check_floorplan.tcl) stops the flow on any failure.
# The top has one listed miss, which stands in signoff/pending (row pll_site):
# with the 40 x 30 um PLL the west strip is wider than the top's cells fill,
# so the starting utilization stays under its 54% target. That failure is
# still reported, here and in 3_check_floorplan.rpt, but lets the flow go on.
# Any other failure, or an error of the check itself, stops the flow.
set listed_misses { {starting utilization *, target *} }

set check [file normalize [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]]
if { [catch { source $check } message] } {
  if { ![string match "floorplan check failed: *" $message] } {
    error $message
  }
  set unlisted {}
  set listed {}
  foreach failure $::failures {
    set found 0
    foreach pattern $listed_misses {
      if { [string match $pattern $failure] } {
        set found 1
      }
    }
    if { $found } {
      lappend listed $failure
    } else {
      lappend unlisted $failure
    }
  }
  if { [llength $unlisted] > 0 || [llength $listed] == 0 } {
    error $message
  }
  foreach failure $listed {
    puts "LISTED MISS $failure (signoff/pending, row pll_site)"
  }
  puts "Floorplan check passed but for [llength $listed] listed misses"
}
