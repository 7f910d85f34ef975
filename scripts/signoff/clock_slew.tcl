# -----------------------------------------------------------------------------
# clock_slew.tcl
# Slew at every clock tree pin in one mode and corner
# -----------------------------------------------------------------------------
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_DESIGN)

# Clock-path limits
# set_max_transition is wrapped so that every -clock_path limit is recorded
# with its clocks, whichever file of the mode sets it.
set limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  set values {}
  set clock_path 0
  foreach word $args {
    if { $word == "-clock_path" } {
      set clock_path 1
    } elseif { ![string match -* $word] } {
      lappend values $word
    }
  }
  if { $clock_path } {
    lassign $values limit objects
    foreach clock $objects {
      set name [get_name $clock]
      if { ![dict exists $::limits $name] || $limit < [dict get $::limits $name] } {
        dict set ::limits $name $limit
      }
    }
  }
  sdc_set_max_transition {*}$args
}

foreach sdc $::env(SLEW_SDCS) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if { [get_property $clock sources] != "" } {
    set_propagated_clock $clock
  }
}
read_spef $::env(SLEW_SPEF)

# Every pin in a clock network: tree buffers and inverters, gates,
# multiplexers, register and macro clock pins
set out [open $::env(SLEW_OUT) w]
dict for {name limit} $limits {
  puts $out "limit\t$name\t$limit"
}
set pins 0
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  incr pins
  set limit ""
  foreach clock $clocks {
    set name [get_name $clock]
    if { [dict exists $limits $name] && ($limit == "" || [dict get $limits $name] < $limit) } {
      set limit [dict get $limits $name]
    }
  }
  if { $limit != "" } {
    puts $out "pin\t[get_full_name $pin]\t[get_property $pin slew_max]\t$limit"
  }
}
puts $out "pins\t$pins"
close $out
