# -----------------------------------------------------------------------------
# check_constraints.tcl
# Stops the flow on constraint errors and untimed endpoints
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/checks.tcl

# Libraries and netlist
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# Constraints as written
# The synthesized copy of the SDC has already lost any object that matched
# nothing, so the source file is read here and every message it gives counts.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]

set sdc_problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages]
foreach line $sdc_problems {
  puts "SDC: $line"
}

# Untimed endpoints and clocking faults
set setup_problems [check_timing_setup]

set report [open $::env(REPORTS_DIR)/1_3_check_constraints.rpt w]
puts $report "sdc_messages      [llength $sdc_problems]"
puts $report "setup_problems    [llength $setup_problems]"
close $report

if { [llength $sdc_problems] > 0 || [llength $setup_problems] > 0 } {
  error "constraint check failed: [llength $sdc_problems] SDC messages,\
    [llength $setup_problems] check_setup findings"
}
puts "Constraint check passed"
