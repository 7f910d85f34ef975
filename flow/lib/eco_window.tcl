# -----------------------------------------------------------------------------
# eco_window.tcl
# Port-register window round: early port registers delayed
# -----------------------------------------------------------------------------
# The round reads ECO_DATABASE with the parasitics that eco.tcl extracted from
# it, at the slow corner alone, and writes 7_eco.odb. Each port register whose
# clock arrives more than the window less ECO_WINDOW_MARGIN (ps) before its
# clock's mean gets a chain of small buffers at its clock pin. Late registers
# are listed only, since no leaf of the tree is earlier than their own by a
# known amount.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] port_window.tcl]
if { ![env_var_exists_and_non_empty ECO_DATABASE] || $::env(CORNERS) != "slow" } {
  error "eco_window.tcl needs ECO_DATABASE and CORNERS = slow"
}
set database $::env(ECO_DATABASE)
load_design $database 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/[file rootname $database].spef
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

eco_snapshot
eco_start_incremental

# A BUFx2 at a register's clock pin adds 17 to 20 ps at the slow corner (the
# skew buffers of the top r7); the chain is sized by the smaller figure.
set margin [expr { [env_var_exists_and_non_empty ECO_WINDOW_MARGIN] ? $::env(ECO_WINDOW_MARGIN) : 10 }]
set stage_delay 15.0
set delay_master BUFx2_ASAP7_75t_L
set rows [port_window]
puts $report [format "window round on %s, %d port register clocks, margin %.1f ps" \
  $database [llength $rows] $margin]

set delayed 0
set late 0
foreach row [lsort -real -index 3 $rows] {
  lassign $row pin clock arrival offset
  set limit [window_limit $clock]
  set name [get_full_name $pin]
  if { $offset > $limit - $margin } {
    puts $report [format "  late     %-60s %-5s %7.1f ps  %+6.1f ps (limit %.1f)" \
      $name $clock $arrival $offset $limit]
    incr late
    continue
  }
  if { $offset >= -($limit - $margin) } {
    continue
  }
  set stages [expr { int(ceil((-$offset - ($limit - $margin)) / $stage_delay)) }]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  for { set stage 0 } { $stage < $stages } { incr stage } {
    insert_buffer -buffer_cell $delay_master -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name window_delay -net_name window_clock
  }
  puts $report [format "  delayed  %-60s %-5s %7.1f ps  %+6.1f ps, %d stages" \
    $name $clock $arrival $offset $stages]
  incr delayed $stages
}
puts $report "window_buffers  $delayed"
puts $report "late_port_registers  $late"

eco_finish
