# -----------------------------------------------------------------------------
# hold_mode.tcl
# Hold repair of a scan mode at one corner
# -----------------------------------------------------------------------------
# The clock tree stage repairs hold under the functional constraints, where
# rst_n and axi_rst_n reach their synchronizers asynchronously. In the scan
# modes they bypass the synchronizers and the tester drives them on scan_clk,
# from zero hold time at the mean register arrival, and the routed top missed
# hold by 51.0 ps (SS) and 47.0 ps (FF) at the core reset synchronizer's
# first stage, whose clock pin lands 89 ps after the mean. This session loads
# the database with a scan mode's sign-off constraints (HOLD_MODE_SDC) and
# one corner (CORNERS) and repairs every hold miss that it shows. The mode's
# setup is met by microseconds; the functional setup paths are not timed
# here, so the session reports how many buffers it adds and where.
source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "hold repair at one corner got $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Case analysis holds the root gates' and clock gates' enables at 1 in the
# scan modes, and the timer then passes no clock edge through those gates:
# every register behind them is untimed here, though sign-off times them.
# The constraints are read with their case analysis on test_mode and
# scan_enable left out, as in the flow's own constraints, so that the clock
# reaches the registers and the mean register arrival, from which the
# tester's port delays count, is measured through the gates with the tree
# built (::clock_tree_built). With
# scan_enable free, this session times the shift paths and the capture
# paths of the functional logic at once, so one session a corner serves
# both scan modes.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis { value objects } {
  set kept {}
  foreach object $objects {
    if { [lsearch -exact {test_mode scan_enable} [get_full_name $object]] < 0 } {
      lappend kept $object
    }
  }
  if { [llength $kept] > 0 } {
    sdc_set_case_analysis $value $kept
  }
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_MODE_SDC)
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set names_before [lmap inst [$block getInsts] { $inst getName }]
set slack_before [sta::worst_slack -min]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Added cells and the pins that they drive
set before [dict create]
foreach name $names_before {
  dict set before $name 1
}
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    lappend added [format "  %-20s %-24s %s" [$inst getName] [[$inst getMaster] getName] $loads]
  }
}

set mode [file rootname [file tail $::env(HOLD_MODE_SDC)]]
set report [open $::env(REPORTS_DIR)/4_clock_figures.rpt a]
puts $report "hold repair in $mode at $::env(CORNERS) alone"
puts $report [format "hold_worst_slack_ps_before %7.1f" $slack_before]
puts $report [format "hold_worst_slack_ps        %7.1f" [sta::worst_slack -min]]
puts $report "hold_buffers               [llength $added]"
foreach line $added {
  puts $report $line
}
close $report

write_db $::env(RESULTS_DIR)/4_cts.odb
