# -----------------------------------------------------------------------------
# sta_unit.tcl
# Stage delays of one synthesized unit at the slow corner
# -----------------------------------------------------------------------------
set top     $::env(UNIT_TOP)
set out     $::env(UNIT_OUT)
foreach library [glob $::env(UNIT_LIB_DIR)/*.lib] {
  read_liberty $library
}
read_verilog $out/netlist.v
link_design $top

# Clock and margins
create_clock -name clk -period 1066 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_timing_derate -late 1.05
set_load 2.0 [all_outputs]

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------
# Harness operand registers take the input ports, harness result registers
# drive the output ports. A unit register with an operand register in its
# fan-in belongs to the first stage, every other unit register to the second.
proc cell_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc startpoint_cells {pin} {
  set names {}
  foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
    lappend names [get_full_name $cell]
  }
  return $names
}

foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
      set operand([cell_name $pin]) 1
    }
  }
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  set result([get_full_name $cell]) 1
}

set stage_one   {}
set stage_two   {}
set stage_three {}
foreach pin [all_registers -data_pins] {
  set name [cell_name $pin]
  if {[info exists result($name)]} {
    lappend stage_three $pin
  } elseif {![info exists operand($name)]} {
    set group 2
    foreach start [startpoint_cells $pin] {
      if {[info exists operand($start)]} {
        set group 1
      }
    }
    if {$group == 1} {
      lappend stage_one $pin
      set first($name) 1
    } else {
      lappend stage_two $pin
      set second($name) 1
    }
  }
}
puts "ENDPOINTS stage 1 [llength $stage_one] stage 2 [llength $stage_two] stage 3 [llength $stage_three] harness inputs [array size operand]"

# -----------------------------------------------------------------------------
# Pipeline structure
# -----------------------------------------------------------------------------
# Second-stage registers start only from first-stage registers and
# themselves, result registers only from second-stage registers.
set faults 0
if {[llength $stage_one] == 0 || [llength $stage_two] == 0 || [llength $stage_three] == 0} {
  puts "FAULT a stage has no endpoints"
  incr faults
}
foreach pin $stage_two {
  foreach start [startpoint_cells $pin] {
    if {![info exists first($start)] && ![info exists second($start)]} {
      puts "FAULT [get_full_name $pin] starts at $start outside the first two stages"
      incr faults
    }
  }
}
foreach pin $stage_three {
  foreach start [startpoint_cells $pin] {
    if {![info exists second($start)]} {
      puts "FAULT [get_full_name $pin] starts at $start outside the second stage"
      incr faults
    }
  }
}
if {$faults > 0} {
  puts "RESULT structure FAIL $faults faults"
  exit 1
}
puts "RESULT structure PASS"

# -----------------------------------------------------------------------------
# Stage paths
# -----------------------------------------------------------------------------
puts "STAGE 1"
report_checks -to $stage_one -path_delay max -format full_clock_expanded -digits 1
puts "STAGE 2"
report_checks -to $stage_two -path_delay max -format full_clock_expanded -digits 1
puts "STAGE 3"
report_checks -to $stage_three -path_delay max -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
exit 0
