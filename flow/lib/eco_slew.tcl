# -----------------------------------------------------------------------------
# eco_slew.tcl
# Slew round on extracted parasitics: drivers over the limit resized
# -----------------------------------------------------------------------------
# The round reads ECO_DATABASE (the result of the repair rounds) with the
# parasitics that eco.tcl extracted from it, and writes 7_eco.odb.
#
# repair_design estimates each net that it visits from placement, so a pin
# that the extracted parasitics put over the slew limit can read as met and be
# left alone: the top r2's last seven slew pins were reported repaired
# without a move. This round keeps the extracted parasitics throughout and
# judges every pin by them. A driver whose own output is over the limit is
# swapped for the next larger cell of its family and threshold voltage, and
# timed again on the same parasitics, until it meets the limit or the family
# has no larger cell. A load over the limit behind a driver that meets it is
# limited by its wire, which resizing cannot mend; it is listed in the
# report. (A rule of twice the width on M2 to M7 for such nets, tried on the
# top r2 with 83 nets, left 14,335 router violations at 70% of the first
# detailed-routing pass, against 422 in a whole pass of the repair round.)
# ECO_SLEW_MARGIN (percent) tightens the limit for this round.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] slew_pins.tcl]
if { ![env_var_exists_and_non_empty ECO_DATABASE] } {
  error "eco_slew.tcl needs ECO_DATABASE, the result of a repair round"
}
set database $::env(ECO_DATABASE)
load_design $database 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics, from eco.tcl's session; nothing re-estimates them here
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $database].spef
}
set dont_use [expr { [env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {} }]

eco_snapshot
eco_start_incremental

# The next larger cell of a master's family (same base name, drive suffix and
# threshold voltage), allowed by the flow's don't-use list; empty if none
proc larger_master { master dont_use } {
  set name [$master getName]
  if { ![regexp {^(.*)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $name -> base flavor] } {
    return ""
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  set best ""
  set best_area 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set cname [$candidate getName]
      if { $cname == $name || ![regexp "^[string map {. \\.} $base]x\[0-9p\]+f?_${flavor}\$" $cname] } {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if { [string match $pattern $cname] } {
          set barred 1
        }
      }
      set carea [expr { double([$candidate getWidth]) * [$candidate getHeight] }]
      if { $barred || $carea <= $area } {
        continue
      }
      if { $best == "" || $carea < $best_area } {
        set best $candidate
        set best_area $carea
      }
    }
  }
  return $best
}

# Limit of this round
set slew_margin [expr { [env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 0 }]
sta::redirect_string_begin
report_check_types -max_slew
set text [sta::redirect_string_end]
if { ![regexp {\n\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text -> limit] } {
  error "no slew limit found in OpenSTA's report"
}
set round_limit [expr { $limit * (1.0 - $slew_margin / 100.0) }]
set_max_transition $round_limit [current_design]
puts $report "slew round on $database, limit $limit ps, aimed at $round_limit ps ($slew_margin% margin)"

# Repair
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set unfixed {}
  set violators [slew_pins]
  puts $report "pass $pass: [dict size $violators] pins over $round_limit ps"
  if { [dict size $violators] == 0 } {
    break
  }
  set resized 0
  set drivers {}
  dict for {pin slew} $violators {
    set sta_pin [get_pins -quiet $pin]
    if { $sta_pin != "" && [get_property $sta_pin direction] == "output" } {
      lappend drivers $pin
      continue
    }
    # A load (a cell's input or an output port) behind a driver that meets
    # the limit: the wire is the cause, which resizing cannot mend
    # OpenSTA gives no net of a port, so an output port's net is the one
    # that the database connects to its terminal
    if { $sta_pin == "" } {
      set net [get_nets [[[[ord::get_db_block] findBTerm $pin] getNet] getName]]
    } else {
      set net [get_nets -of_objects $sta_pin]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver == "" || ![dict exists $violators [get_full_name $driver]] } {
      lappend unfixed "$pin (load on net [get_full_name $net], wire-limited, [format %.1f $slew] ps)"
    }
  }
  foreach pin [lsort -unique $drivers] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set before [dict get $violators $pin]
    set out_net [$iterm getNet]
    if { [$out_net getSigType] == "CLOCK" || [$inst isDoNotTouch] } {
      lappend unfixed "$pin (clock or fixed cell, [format %.1f $before] ps)"
      continue
    }
    set larger [larger_master $master $dont_use]
    if { $larger == "" } {
      lappend unfixed "$pin ([$master getName] has no larger cell, [format %.1f $before] ps)"
      continue
    }
    replace_cell [$inst getName] [$larger getName]
    incr resized
    puts $report [format "  resize  %-40s %s -> %s  %7.1f -> %7.1f ps" $pin [$master getName] \
      [$larger getName] $before [expr { [get_property [get_pins $pin] slew_max] }]]
  }
  if { $resized == 0 } {
    break
  }
}
set left [slew_pins]
puts $report "after the passes: [dict size $left] pins over $round_limit ps on the extracted parasitics"
foreach item [lsort -unique $unfixed] {
  puts $report "  not repaired: $item"
}
flush $report

eco_finish
