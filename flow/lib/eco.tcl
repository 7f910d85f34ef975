# -----------------------------------------------------------------------------
# eco.tcl
# ECO round on a routed database
# -----------------------------------------------------------------------------
# The round starts from the routed database before metal fill, since the
# router takes fill shapes for obstructions.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics
# The kit has one set of extraction rules, so both corners read one file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_before.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/7_eco_before.spef
}

set report [open $::env(REPORTS_DIR)/7_eco.rpt w]
puts $report [format "before  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Placement before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# The round mends only what the extracted parasitics show as a violation,
# with no margin, since the flow stages keep theirs. Each change costs a
# detailed routing pass of the whole block. A lane finished from such a pass
# read thousands of spacing and minimum-area violations and four M2 wire
# ends missing from its GDS in sign-off, although the router ended with none
# and the block finished from the route stage read none. With ECO_REPAIR = 0
# the round therefore only reports.
remove_fillers
global_route -start_incremental
if { $::env(ECO_REPAIR) } {
  repair_design -slew_margin 0 -cap_margin 0 -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0 -verbose
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "PLACED" &&
       [lindex [dict get $before $name] 1] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of changed nets
# Every net on a new, moved or resized cell gets a new route guide.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed] nets changed"
global_route -end_incremental

# Detailed routing
# Routed again on top of the existing wires, the lane started with about
# 309,000 violations in the router's first iteration. When a net changed,
# every signal wire is therefore removed and the whole block is routed again
# from the global route guides. With no change the wires stay as they are.
if { [dict size $changed] > 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
}

# Filler
# Decap cells are left out of the filler, since placed after routing they can
# break spacing to the signal wires.
filler_placement [lsearch -all -inline -not -glob $::env(FILL_CELLS) DECAP*]
global_connect
check_placement

# Figures after the round
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/7_eco.spef
}
puts $report [format "after   setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $report "changed_nets  [dict size $changed]"
close $report

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
