# -----------------------------------------------------------------------------
# common.tcl
# Verdict and report procedures of the layout checks
# -----------------------------------------------------------------------------

# Every setting comes from the environment, since openroad passes no arguments
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    cannot_run "$name is not set"
  }
  return $default
}

proc database { path } {
  if { ![file exists $path] } {
    cannot_run "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if { [$db getChip] == "NULL" || [[$db getChip] getBlock] == "NULL" } {
    cannot_run "$path holds no block"
  }
  return $db
}

proc um { dbu } {
  return [expr { double($dbu) / $::dbu_per_um }]
}

# --- Verdict -------------------------------------------------------------------
set figures  {}
set failures {}

proc figure { name value } {
  lappend ::figures [list $name $value]
  puts [format "  %-28s %s" $name $value]
}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass { message } {
  puts "PASS $message"
}

proc write_report { result } {
  set path [setting CHECK_REPORT]
  file mkdir [file dirname $path]
  set report [open $path w]
  foreach entry $::figures {
    puts $report [format "%-28s %s" {*}$entry]
  }
  foreach failure $::failures {
    puts $report "miss  $failure"
  }
  puts $report "result  $result"
  close $report
}

proc cannot_run { reason } {
  puts "FAIL cannot run: $reason"
  catch { write_report "FAIL cannot run: $reason" }
  exit 2
}

proc finish { check } {
  if { [llength $::failures] > 0 } {
    write_report "FAIL [llength $::failures] misses"
    puts "$check: FAIL, [llength $::failures] misses"
    exit 1
  }
  write_report PASS
  puts "$check: PASS"
  exit 0
}

# A crash in a check is a failure with its message, never a pass
proc run_check { check body } {
  if { [catch { uplevel 1 $body } message] } {
    cannot_run $message
  }
  finish $check
}
