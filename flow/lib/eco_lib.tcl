# -----------------------------------------------------------------------------
# eco_lib.tcl
# Procedures that the ECO rounds share: the state before the edits, and
# legalization, incremental routing and filler after them
# -----------------------------------------------------------------------------

# Pins of each signal net, with their cells' place and master
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Cells and pins before the edits, and the round's report, opened for
# appending. The caller opens the incremental global route after it.
proc eco_snapshot { } {
  global block pins_before cells_before report
  remove_fillers
  set pins_before [net_pins $block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set report [open $::env(REPORTS_DIR)/7_eco.rpt a]
  puts $report [format "repair session, corners %s, before  setup %7.1f ps  hold %7.1f ps" \
    $::env(CORNERS) [sta::worst_slack -max] [sta::worst_slack -min]]
  flush $report
}

# Incremental global route
# The routed database keeps only the layer range of its last stage, the
# detailed router's. A level whose global router needs another range or other
# capacities names a script with them (ECO_GLOBAL_ROUTE_TCL), and one that
# sets the detailed router's range again (ECO_DETAIL_ROUTE_TCL). Without them,
# the top's first round on the closing run's database saw M7 closed over the
# four lanes, routed the round's new long nets around them and through the
# central channel, and detailed routing ended at 631 violations there.
proc eco_start_incremental { } {
  if { [env_var_exists_and_non_empty ECO_GLOBAL_ROUTE_TCL] } {
    source $::env(ECO_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental
}

# Legalization, incremental routing of the changed nets, filler and the
# database
proc eco_finish { } {
  global block pins_before cells_before report
  # Legalization of new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name] &&
         [dict get $cells_before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }

  # Where a new cell finds no room among locked neighbours, the neighbours are
  # released and legalized too. Their nets then count as changed below.
  set released 0
  if { [catch { detailed_placement } message] } {
    puts "ECO: legalization with unchanged cells locked failed ($message), repeated with all cells free"
    set released 1
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  # Cells added, resized and moved
  set new_cells 0
  set resized_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      incr new_cells
      continue
    }
    lassign [dict get $cells_before $name] location master
    if { $master != [[$inst getMaster] getName] } {
      incr resized_cells
    } elseif { $location != [$inst getLocation] } {
      incr moved_cells
    }
  }
  set removed_cells [expr { [dict size $cells_before] + $new_cells - [llength [$block getInsts]] }]

  # Wires of changed nets
  # A net is changed when a pin was added or removed, or its cell was moved,
  # resized or flipped. Removed nets took their wires with them.
  set pins_after [net_pins $block]
  set changed 0
  dict for {name terms} $pins_after {
    if { [dict exists $pins_before $name] && [dict get $pins_before $name] == $terms } {
      continue
    }
    incr changed
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $changed nets changed, $new_cells cells added, $resized_cells resized, $removed_cells removed"
  global_route -end_incremental -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
  if { [env_var_exists_and_non_empty ECO_DETAIL_ROUTE_TCL] } {
    source $::env(ECO_DETAIL_ROUTE_TCL)
  }

  # Detailed routing
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # Non-default rules of kept wires
  # Read back from the database, the kept clock roots with their non-default
  # rule were marked against the supply rails on M1 and M2 at their pins (161 of
  # 166 markers left in the lane after 64 iterations), and every root was routed
  # again. Sign-off holds these nets to the LEF's spacing. The rule is lifted
  # from nets that keep their wires while the router runs, and set again after.
  set held_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$net getWire] != "NULL" } {
      lappend held_rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }

  # The router can stop with DRT-1231 on a pin of a net that the round did not
  # touch, whose kept wire blocks the pin's access points. Those nets lose their
  # wires too and are routed again from their guides.
  set route_log $::env(LOG_DIR)/7_eco_detailed_route.log
  set rerouted {}
  set violations "none, no net changed"
  while { $changed > 0 &&
          [catch { tee -file $route_log [list detailed_route {*}$route_args] } message] } {
    set stream [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set nets {}
    foreach {line pin} $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $cut - 1 }]]]
      if { $inst == "NULL" } {
        continue
      }
      set net [[$inst findITerm [string range $pin [expr { $cut + 1 }] end]] getNet]
      if { $net != "NULL" && [lsearch -exact $rerouted [$net getName]] < 0 } {
        lappend nets $net
      }
    }
    if { [llength $nets] == 0 || [llength $rerouted] > 200 } {
      error "ECO detailed routing stopped: $message"
    }
    foreach net $nets {
      lappend rerouted [$net getName]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: wires of [llength $nets] untouched nets removed after DRT-1231: [lmap net $nets { $net getName }]"
  }
  if { $changed > 0 } {
    set violations [drt::detailed_route_num_drvs]
  }

  # Full routing after a failed incremental route
  # The incremental detailed route keeps every unchanged wire where it is.
  # On the closing run's top, the first round's 111 changed nets in the
  # central channel and along the north edge left 631 violations after 20
  # iterations, and the count stood from the fourth on; neither routing the
  # marker nets again from their guides nor the routing stage's layers changed
  # it. A level that sets ECO_FULL_ROUTE_ON_VIOLATIONS then routes the whole
  # block again, as its routing stage does: every signal wire is removed, the
  # global route is built anew with the stage's arguments (GLOBAL_ROUTE_ARGS)
  # and the detailed route starts from it. The extraction after the round
  # judges the new wires.
  set full_route 0
  if { $changed > 0 && $violations > 0 && [env_var_equals ECO_FULL_ROUTE_ON_VIOLATIONS 1] } {
    set full_route 1
    puts "ECO: incremental routing left $violations violations; the block is routed again"
    puts $report "incremental_router_violations  $violations"
    foreach pair $held_rules {
      lassign $pair net rule
      $net setNonDefaultRule $rule
    }
    set held_rules {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if { [env_var_exists_and_non_empty ECO_GLOBAL_ROUTE_TCL] } {
      source $::env(ECO_GLOBAL_ROUTE_TCL)
    }
    set access_args {}
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access_args
    set global_args [expr { [env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) : {} }]
    global_route {*}$global_args \
      -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion_full.rpt
    if { [env_var_exists_and_non_empty ECO_DETAIL_ROUTE_TCL] } {
      source $::env(ECO_DETAIL_ROUTE_TCL)
    }
    tee -file $::env(LOG_DIR)/7_eco_detailed_route_full.log [list detailed_route {*}$route_args]
    set violations [drt::detailed_route_num_drvs]
  }

  foreach pair $held_rules {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }

  # Filler
  # Decap cells are left out, since placed after routing they can break
  # spacing to the signal wires.
  filler_placement [lsearch -all -inline -not -glob $::env(FILL_CELLS) DECAP*]
  global_connect
  check_placement

  puts $report "changed_nets  $changed"
  puts $report "cells         added $new_cells  resized $resized_cells  removed $removed_cells  moved $moved_cells"
  puts $report "legalization  [expr { $released ? "all cells free" : "new and resized cells only" }]"
  puts $report "rerouted_untouched_nets  [llength $rerouted]"
  puts $report "full_route  [expr { $full_route ? "yes, after the incremental route's violations" : "no" }]"
  puts $report "router_violations  $violations"
  close $report

  orfs_write_db $::env(RESULTS_DIR)/7_eco.odb

  # A round that leaves router violations fails the stage; the database stays
  # for inspection.
  if { $changed > 0 && $violations > 0 } {
    error "ECO detailed routing left $violations violations ($::env(REPORTS_DIR)/7_eco_drc.rpt)"
  }
}
