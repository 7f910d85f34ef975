# -----------------------------------------------------------------------------
# supply_check.tcl
# Stops the flow on supply pins left off the grid
# -----------------------------------------------------------------------------
source $::env(FLOW_LIB)/checks.tcl

# Connections
set missing [unconnected_supply_pins]
foreach pin [lrange $missing 0 19] {
  puts "Unconnected supply pin $pin"
}

# Grid continuity
# Cells are not placed yet, so the grid is checked for its own shapes and
# for macros, and the cell rails are judged again after placement.
foreach net {VDD VSS VDDPLL VSSPLL} {
  if { [[ord::get_db_block] findNet $net] != "NULL" } {
    check_power_grid -net $net -floorplanning
  }
}

set report [open $::env(REPORTS_DIR)/2_4_supply_check.rpt w]
puts $report "unconnected_supply_pins  [llength $missing]"
close $report

if { [llength $missing] > 0 } {
  error "[llength $missing] supply pins are not connected"
}
