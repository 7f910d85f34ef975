# -----------------------------------------------------------------------------
# port_window.tcl
# Port registers and their clock arrivals against the mean
# -----------------------------------------------------------------------------
# The constraints' port budgets count from the mean clock arrival at the
# registers (mean_clock_arrival of the SDC helper). A register's arrival here
# is the mean of its early and late arrival, as the helper takes it, at the
# session's one corner. The latest arrival alone put u_egress.credit_return on
# the top r7 34.0 ps early against a mean of port registers, where the helper's
# measure puts it 55.5 ps early against the mean of all registers.

# Clock pins of the flip-flops and latches that start a path to an output or
# end one from an input, without macros
proc port_register_pins { } {
  set ends {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [$path_end pin]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    lappend ends [[[$path_end path] start_path] pin]
  }
  set found [dict create]
  foreach pin $ends {
    set inst [$pin instance]
    if { $inst == "NULL" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# {clock arrival} pairs of a clock pin at its active edge, in ps
proc mid_arrivals { pin } {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if { $edge == "" } {
    return {}
  }
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {corner time} $corners {
      lappend found $clock [sta::time_sta_ui $time]
    }
  }
  return $found
}

# {pin clock arrival offset} of every port register, or of the given clock
# pins, offset from its clock's mean
proc port_window { {pins ""} } {
  if { $pins == "" } {
    set pins [port_register_pins]
  }
  # Arrivals are read from the timing graph, which an edit leaves stale
  # until the next full update
  sta::worst_slack_cmd max
  set rows {}
  set means [dict create]
  foreach pin $pins {
    foreach {clock arrival} [mid_arrivals $pin] {
      if { ![dict exists $means $clock] } {
        dict set means $clock [mean_clock_arrival $clock]
      }
      lappend rows [list $pin $clock $arrival [expr { $arrival - [dict get $means $clock] }]]
    }
  }
  return $rows
}

# Half the window of a clock in ps: the specification allows port registers
# within 5% of the period of the mean
proc window_limit { clock } {
  return [expr { 0.05 * [get_property [get_clocks $clock] period] }]
}
