# -----------------------------------------------------------------------------
# untimed.tcl
# Untimed endpoints and warnings accepted by the top checks
# -----------------------------------------------------------------------------

# No endpoint is untimed by intent. The lanes' scan outputs were listed here
# until the lane chains were stitched and the lane views gained their arcs.
set ::untimed_reason ""
set ::untimed_endpoints {}

# pll_lock follows LOCK, which has no timing arc, so its arrival is not
# clocked and check_setup lists the port. Its path is bounded by the
# set_max_delay from LOCK, and the port is accepted only while the timer
# reports that bound. The timer also warns that LOCK is no valid start
# point, although it starts the bounded paths there.
set ::asynchronous_outputs {pll_lock}
set ::asynchronous_starts  {u_pll/LOCK}

# Drops the start-point warnings on the listed pins from the SDC messages
proc unexplained_sdc_messages { messages } {
  set rest {}
  foreach line $messages {
    if { [regexp {STA-1554\].*'([^']+)' is not a valid start point} $line -> pin] &&
         $pin in $::asynchronous_starts } {
      puts "Asynchronous start point: $pin, bounded by its set_max_delay"
    } else {
      lappend rest $line
    }
  }
  return $rest
}

# Splits check_setup findings into those the list explains, which are
# printed, and the rest, which are returned. Forwarded clock ports are
# clock sources, which the timer also lists as untimed outputs.
proc unexplained_findings { findings } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set rest {}
  set seen {}
  set section ""
  foreach line $findings {
    if { [regexp {^Warning: There (?:is|are) [0-9]+ unconstrained endpoints?\.} $line] } {
      set section unconstrained
      continue
    }
    if { ![string match " *" $line] } {
      set section other
      lappend rest $line
      continue
    }
    set name [string trim $line]
    if { $section == "unconstrained" && $name in $::untimed_endpoints } {
      puts "Untimed as expected: $name, $::untimed_reason"
      lappend seen $name
    } elseif { $section == "unconstrained" && $name in $::asynchronous_outputs &&
               [bounded_delay $name] != "" } {
      puts "Asynchronous output: $name, bounded to [bounded_delay $name] ps from LOCK"
    } elseif { $section == "unconstrained" && $name in $clock_ports &&
               [get_ports -quiet $name] != "" } {
      puts "Forwarded clock port: $name, a clock source with no data to time"
    } else {
      lappend rest "unconstrained endpoint: $name"
    }
  }

  foreach name $::untimed_endpoints {
    if { $name ni $seen } {
      lappend rest "$name is listed as untimed but is timed"
    }
  }
  return $rest
}

# Required time of the worst max-delay path to a port, or nothing
proc bounded_delay { port } {
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay max] {
    if { [$path_end is_path_delay] } {
      return [format "%.1f" [expr { [$path_end data_required_time] * 1e12 }]]
    }
  }
  return ""
}
