# -----------------------------------------------------------------------------
# clock_spread.tcl
# Mean register arrival of the clk and aclk trees
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] signoff common.tcl]

set root    [file normalize [file dirname [info script]]/..]
set corner  [setting SPREAD_CORNER]
set signoff [setting SIGNOFF_DIR]
set views   [setting LANE_VIEWS]
set cells   [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set sdc     [setting SPREAD_SDC $root/constraints/wme_top_func.sdc]
set trees   {clk aclk}

# Limit
# The difference between the two means is skew on every path between clk
# and aclk. The aclk mean is held to the window that the specification gives
# a port register around its own clock's mean (Baalbek-WME Waveform Math
# Engine, section 10.4), 5% of the clk period, on either side of the clk mean.
set share 0.05

proc existing { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    cannot_run "$path is missing or empty"
  }
  return $path
}

proc ps { value } {
  return [format %.1f $value]
}

run_check "clock_spread $corner" {
  # =============================================================================
  # Design
  # =============================================================================
  switch $corner {
    SS      { set view slow }
    TT      { set view typ }
    FF      { set view fast }
    default { cannot_run "corner $corner is not SS, TT or FF" }
  }
  set odb  [existing $signoff/layout/final.odb]
  set spef [existing $signoff/parasitics/$corner.spef]
  figure database $odb
  figure parasitics $spef

  # Liberty of the corner, for the flavors that the layout uses
  # The kit's output-pin timing groups are known and harmless.
  suppress_message STA 1212
  read_db $odb
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> suffix] } {
      dict set flavors [dict get {L LVT R RVT SL SLVT} $suffix] 1
    }
  }
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor [dict keys $flavors] {
      # The oldest release of a file, where the kit ships two
      set found [lsort [glob -nocomplain $cells/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
      if { [llength $found] == 0 } {
        cannot_run "no $group $flavor library at $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty [existing $cells/fakeram_256x64.lib]
  read_liberty [existing $cells/fakeram_256x128.lib]
  read_liberty [existing $root/views/wme_pll_[string tolower $corner].lib]
  read_liberty [existing $views/wme_lane_$view.lib]
  if { [sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12 } {
    cannot_run "the time unit is [sta::unit_scale time] s, not 1 ps"
  }

  # Parasitics
  # A flat layout whose names hold a slash is extracted with another divider.
  set channel [open $spef]
  set divider ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *D_NET* $line] } {
      break
    }
  }
  close $channel
  if { $divider == "" } {
    cannot_run "$spef has no *DIVIDER line ahead of its nets"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # Constraints with the built tree
  set ::clock_tree_built 1
  read_sdc [existing $sdc]
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  foreach tree $trees {
    if { [get_clocks -quiet $tree] == "" } {
      cannot_run "no clock $tree in $sdc"
    }
  }

  # =============================================================================
  # Annotation
  # =============================================================================
  # A clock net without parasitics, or with loads that its parasitics miss,
  # would read as an ideal wire there. The report gives each driver with one
  # leading space and, under a partially annotated driver, each missed load
  # with two. The tree's dummy loads drive no load and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  set headers 0
  set partial ""
  set driver ""
  set unannotated {}
  foreach line $lines {
    if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial] } {
      incr headers
      continue
    }
    if { [string trim $line] == "" } {
      continue
    }
    if { ![regexp {^( {1,2})(\S+)$} $line -> indent name] } {
      cannot_run "annotation report unreadable at: $line"
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" && [get_ports -quiet $name] == "" } {
      cannot_run "annotation report unreadable at: $line"
    }
    if { $indent == "  " } {
      if { $driver != "" && [lindex $unannotated end] != $driver } {
        lappend unannotated $driver
      }
      continue
    }

    # Drivers on the two trees
    set driver ""
    if { $pin == "" } {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { [llength [lmap clock $clocks { expr { $clock in $trees ? $clock : [continue] } }]] == 0 } {
      continue
    }
    set driver [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if { $partial == "" && $net != "" && $net != "NULL" &&
         [get_pins -quiet -of_objects $net -filter "direction == input"] != "" } {
      lappend unannotated $driver
    }
  }
  if { $headers != 2 } {
    cannot_run "annotation report unreadable: [lindex $lines 0]"
  }
  figure unannotated_clock_drivers [llength $unannotated]
  foreach pin $unannotated {
    puts "  $pin drives a clock net whose parasitics are missing or partial"
  }
  if { [llength $unannotated] > 0 } {
    fail "[llength $unannotated] drivers of the clk and aclk trees have missing or partial parasitics, first [lindex $unannotated 0]"
  }

  # =============================================================================
  # Register clock pins
  # =============================================================================
  # Flip-flops only. Clock gates and lock-up latches are no registers of
  # either tree, and the timer counts the macros (lanes, SRAMs) among the
  # edge-triggered cells, so they are left out by name. Each pin takes the
  # latency of its clock's rising edge, midway between early and late. A pin
  # that sees the clock inverted takes that edge as a fall, which then arrives
  # ahead of the rise of the falling edge, so the earlier of the two is taken.
  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] } {
        lappend blocks [$master getName]
      }
    }
  }
  foreach tree $trees {
    set arrivals($tree) {}
  }
  set shared {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] in $blocks } {
      continue
    }
    set found [lmap clock [get_property $pin clocks] {
      expr { [get_name $clock] in $trees ? [get_name $clock] : [continue] } }]
    if { [llength $found] == 0 } {
      continue
    }
    if { [llength $found] > 1 } {
      lappend shared [get_full_name $pin]
      continue
    }
    set times {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      set time [get_property $pin $property]
      if { ![string is double -strict $time] || abs($time) > 1e6 } {
        cannot_run "[get_full_name $pin] has no $property"
      }
      lappend times $time
    }
    lassign $times late_rise late_fall early_rise early_fall
    set arrival [expr { (min($late_rise, $late_fall) + min($early_rise, $early_fall)) / 2 }]
    lappend arrivals($found) [list $arrival [get_full_name $pin]]
  }
  if { [llength $shared] > 0 } {
    cannot_run "[llength $shared] register clock pins see both trees, first [lindex $shared 0]"
  }

  # =============================================================================
  # Spread
  # =============================================================================
  set all {}
  foreach tree $trees {
    set times [lsort -real -index 0 $arrivals($tree)]
    if { [llength $times] == 0 } {
      cannot_run "the $tree tree reaches no flip-flop clock pin"
    }
    set values [lmap entry $times { lindex $entry 0 }]
    set mean($tree) [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    lappend all {*}$values
    figure ${tree}_registers [llength $values]
    figure ${tree}_arrival_ps "min [ps [lindex $values 0]] mean [ps $mean($tree)] max [ps [lindex $values end]]"
    figure ${tree}_earliest [lindex $times 0 1]
    figure ${tree}_latest [lindex $times end 1]
  }
  set all [lsort -real $all]
  set limit [expr { $share * [get_property [get_clocks clk] period] }]
  set difference [expr { $mean(aclk) - $mean(clk) }]
  figure spread_across_trees_ps [ps [expr { [lindex $all end] - [lindex $all 0] }]]
  figure mean_difference_ps [ps $difference]
  figure limit_ps [ps $limit]

  set side [expr { $difference < 0 ? "before" : "after" }]
  set message "aclk reaches its flip-flops [ps [expr { abs($difference) }]] ps $side clk on average at $corner"
  if { abs($difference) > $limit } {
    fail "$message, limit [ps $limit] ps"
  } else {
    pass "$message, limit [ps $limit] ps"
  }
}
