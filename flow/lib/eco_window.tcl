# -----------------------------------------------------------------------------
# eco_window.tcl
# Port-register window round: early port registers delayed
# -----------------------------------------------------------------------------
# The round reads ECO_DATABASE with the parasitics that eco.tcl extracted from
# it, at the slow corner alone, and writes 7_eco.odb. Each port register whose
# clock arrives more than the window less ECO_WINDOW_MARGIN (ps) before its
# clock's mean gets a chain of small buffers at its clock pin. A port register
# that arrives more than the window less the margin after the mean takes its
# clock from above its leaf buffer; where it is still late, the buffers of the
# tree above it are sized up, one step at a time, while each step brings the
# latest port register earlier and leaves no port register early beyond the
# window less the margin. Clock gates whose enables miss setup get a copy of
# the enable's gate (eco_gate_clone.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] port_window.tcl]
source [file join [file dirname [info script]] eco_gate_clone.tcl]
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

# Late port registers
# The sizes that a clock buffer of the tree may take, smallest first
set buffer_sizes [lmap size {4f 6f 8 10 12 12f 16f 24} { expr { "BUFx${size}_ASAP7_75t_L" } }]

# The buffers of the tree that drive a clock pin, nearest first, up to the
# first cell that is not a buffer
proc clock_buffers { pin } {
  set found {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver [clone_driver $net]
    if { $driver == "" || ![clone_is_buffer $driver] } {
      break
    }
    lappend found $driver
    set net [[lindex [clone_buffer_pins $driver] 0] getNet]
  }
  return $found
}

# The latest and the earliest port register against its window less the margin
# {excess pin} for the latest, and the earliest's deficit
proc window_extremes { pins margin } {
  set latest {-1e9 ""}
  set earliest 1e9
  foreach row [port_window $pins] {
    lassign $row pin clock arrival offset
    set limit [expr { [window_limit $clock] - $margin }]
    if { $offset - $limit > [lindex $latest 0] } {
      set latest [list [expr { $offset - $limit }] $pin]
    }
    set earliest [expr { min($earliest, $offset + $limit) }]
  }
  return [list {*}$latest $earliest]
}

set port_pins [port_register_pins]

# A port register that arrives more than the window less the margin after the
# mean, behind a leaf buffer, takes its clock from the leaf buffer's input
# net, while that leaves it no earlier than the window less the margin before
# the mean and moves no other port register out of it. On the top of 1fc7ec8
# the round sized four buffers of the aligner's branch for an estimated 19.7
# ps, and the routed result gained 3.1 ps: the incremental route lengthened
# each changed clock net by 1.3 to 3.7 fF. A leaf buffer's delay is about 31
# ps at the slow corner, so a move keeps its gain after routing. The new
# connection is judged without wire capacitance, which puts the register
# later, towards the mean, once it is routed.
lassign [window_extremes $port_pins $margin] excess latest_pin earliest
set moved 0
foreach row [lsort -real -decreasing -index 3 [port_window $port_pins]] {
  lassign $row pin clock arrival offset
  set limit [window_limit $clock]
  if { $offset <= $limit - $margin } {
    continue
  }
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_net [$iterm getNet]
  set leaf [clone_driver $leaf_net]
  if { $leaf == "" || ![clone_is_buffer $leaf] } {
    puts $report [format "  kept     %-60s %+6.1f ps: its clock is not driven by a buffer" $name $offset]
    continue
  }
  set upper_net [[lindex [clone_buffer_pins $leaf] 0] getNet]
  $iterm disconnect
  $iterm connect $upper_net
  lassign [lindex [port_window [list $pin]] 0] pin clock new_arrival new_offset
  lassign [window_extremes $port_pins $margin] new_excess new_pin new_earliest
  if { $new_offset < -($limit - $margin) || $new_earliest < min(0.0, $earliest) } {
    $iterm disconnect
    $iterm connect $leaf_net
    puts $report [format "  kept     %-60s %+6.1f ps: above %s it would read %+6.1f ps" \
      $name $offset [$leaf getName] $new_offset]
    continue
  }
  puts $report [format "  moved    %-60s %+6.1f ps to %+6.1f ps, from %s to %s" \
    $name $offset $new_offset [$leaf_net getName] [$upper_net getName]]
  lassign [list $new_excess $new_pin $new_earliest] excess latest_pin earliest
  incr moved
}
puts $report "port_registers_moved  $moved"
lassign [window_extremes $port_pins $margin] excess latest_pin earliest
set resized 0
set tried [dict create]
while { $excess > 0 && $latest_pin != "" } {
  set improved 0
  foreach buffer [clock_buffers $latest_pin] {
    set master [[$buffer getMaster] getName]
    set step [lsearch -exact $buffer_sizes $master]
    if { $step < 0 || $step == [llength $buffer_sizes] - 1 || [dict exists $tried [$buffer getName]] } {
      continue
    }
    set larger [lindex $buffer_sizes [expr { $step + 1 }]]
    replace_cell [$buffer getName] $larger
    lassign [window_extremes $port_pins $margin] new_excess new_pin new_earliest
    if { $new_excess < $excess - 0.5 && $new_earliest >= min(0.0, $earliest) } {
      puts $report [format "  sized    %-40s %s to %s: latest %+6.1f ps beyond the window less the margin (was %+6.1f)" \
        [$buffer getName] $master $larger $new_excess $excess]
      lassign [list $new_excess $new_pin $new_earliest] excess latest_pin earliest
      incr resized
      set improved 1
      break
    }
    replace_cell [$buffer getName] $master
    dict set tried [$buffer getName] 1
  }
  if { !$improved } {
    break
  }
}
puts $report "clock_buffers_sized  $resized"
puts $report [format "latest_port_register  %+.1f ps beyond the window less the margin%s" $excess \
  [expr { $excess > 0 ? ", [get_full_name $latest_pin]" : "" }]]

# Clock-gate enables
set clone_margin [expr { [env_var_exists_and_non_empty ECO_CLONE_MARGIN] ? $::env(ECO_CLONE_MARGIN) : 0 }]
foreach line [clone_enable_gates $block $clone_margin] {
  puts $report $line
}

eco_finish
