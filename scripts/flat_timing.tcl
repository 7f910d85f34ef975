# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its four lanes
# -----------------------------------------------------------------------------

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return [input_file_at $::env($name) "$name: "]
}

proc input_file_at {path {label ""}} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$label$path is missing or empty"
  }
  return $path
}

set root   [file normalize [file dirname [info script]]/..]
source [input_file_at $root/flow/lib/slew_pins.tcl]
set step   $::env(FLAT_STEP)
set kit    $::env(FLOW_HOME)/platforms/asap7
set output $::env(FLAT_OUT)
file mkdir [file dirname $output]

# =============================================================================
# Extraction
# =============================================================================
# FLAT_STEP extract, in openroad. The kit has one set of extraction rules,
# so one SPEF of a level serves every corner. The via resistances come from
# the database, where the flow's layer settings left them.
if {$step eq "extract"} {
  set_thread_count 2
  read_db [input_file FLAT_ODB]

  set tech [ord::get_db_tech]
  foreach via {V1 V2 V3 V4 V5 V6 V7} {
    if {[[$tech findLayer $via] getResistance] <= 0} {
      fail "$via has no resistance in the database"
    }
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $output.part
  file rename -force $output.part $output
  exit 0
}

if {$step ne "time"} {
  fail "FLAT_STEP is $step, not extract or time"
}

# FLAT_STEP time, in sta
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

# Mode constraints
# FLAT_SDC is the mode's list of SDC files in the top's sign-off
# configuration, in its order, which flat_timing.sh reads from there.
if {![info exists ::env(FLAT_SDC)] || [llength $::env(FLAT_SDC)] == 0} {
  fail "FLAT_SDC is not set"
}
set sdcs [lmap file $::env(FLAT_SDC) {input_file_at [file normalize $file] "FLAT_SDC: "}]

# =============================================================================
# Design
# =============================================================================
# Liberty of one corner
# The kit's output-pin timing groups are known and harmless.
suppress_msg 1212
set libraries $kit/lib/NLDM
switch $corner {
  SS      { set role slow }
  TT      { set role typical }
  FF      { set role fast }
  default { fail "corner $corner is not SS, TT or FF" }
}
set pll [input_file_at $root/views/wme_pll_[string tolower $corner].lib]
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz \
                                $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_220122.lib.gz] 0]
  }
}
foreach vt {LVT RVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeram_256x128.lib
read_liberty $pll

# Lane netlist under every lane instance
read_verilog [input_file FLAT_LANE_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
link_design -no_black_boxes wme_top

set lanes {}
foreach cell [get_cells -filter "ref_name == wme_lane" *] {
  lappend lanes [get_full_name $cell]
}
if {[llength $lanes] != 4} {
  fail "found [llength $lanes] lane instances, not 4"
}
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} {
    fail "$lane is bound to a leaf cell, not to the lane netlist"
  }
}

# Parasitics
read_spef [input_file FLAT_TOP_SPEF]
set lane_spef [input_file FLAT_LANE_SPEF]
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# Escaped names
# The Verilog reader keeps the backslash before a bracket in an escaped
# name, which a flow session's database drops, so a ? that stands for a
# bracket in the constraints finds nothing here. Such a cell pattern is tried
# once more with each ? as an optional backslash and one character, and
# listed.
set escaped {}
rename ::get_cells ::flat_get_cells
proc ::get_cells {args} {
  set pattern [lindex $args end]
  set command [linsert $args 0 flat_get_cells -quiet]
  set cells [eval $command]
  if {[llength $cells]} {
    return $cells
  }
  if {[string first ? $pattern] < 0} {
    set command [linsert $args 0 flat_get_cells]
    return [eval $command]
  }
  regsub -all {[]\\.[$^()+{}|]} $pattern {\\&} expression
  set expression "^[string map {? {\\?.} * .*} $expression]\$"
  set command [concat flat_get_cells -quiet [lrange $args 0 end-1] -regexp [list $expression]]
  set cells [eval $command]
  if {[llength $cells]} {
    lappend ::escaped $pattern
    return $cells
  }
  set command [linsert $args 0 flat_get_cells]
  return [eval $command]
}

# Clock gates held open
# OpenSTA passes no rising edge through an integrated clock gate whose enable
# or test enable is held at 1, so the registers behind it would be untimed.
# A test enable held at 1 is set to 0 at the gate's own pin, which leaves the
# enable undecided, so both edges pass with the gate's own delay. A gate held
# by its enable stays a failure. Sign-off instead reads a copy of the gate's
# Liberty without the arc's condition. The gates are opened after every case
# analysis of the constraints, ahead of their port budgets, because each
# budget takes its reference register from the clock arrivals that reach the
# registers at that point.
set opened    {}
set held_open {}
suppress_msg 1521
proc open_held_gates {} {
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    if {$name in $::held_open || "$name/SE" in $::opened} {
      continue
    }
    if {[sta::pin_sim_logic_value [get_pins $name/ENA]] eq "1"} {
      lappend ::held_open $name
    } elseif {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1"} {
      flat_set_case_analysis 0 [get_pins $name/SE]
      lappend ::opened $name/SE
    }
  }
}
rename ::set_case_analysis ::flat_set_case_analysis
proc ::set_case_analysis {args} {
  flat_set_case_analysis {*}$args
  open_held_gates
}

# Constraints with the built tree
# An object that the constraints name and the flat netlist lacks drops its
# exception silently, so every such warning fails the run.
set ::clock_tree_built 1

# Port budget reference
# The budgets count from the mean clock arrival at the top's registers
# (integration notes, section 3). Sign-off times the top with the lanes as
# hardened blocks and leaves their registers out of that mean. In this flat
# netlist the lanes' registers are leaf registers as well, 8,596 of 13,539,
# and with their later arrival they would move the mean, and so every port
# budget, later than sign-off's. So each time the constraints source the
# budget procedures, their list of register arrivals drops the registers
# inside a lane, and the budgets count from the same registers as
# sign-off's. The run lists how many it dropped, and fails where it dropped
# none.
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" &&
      [info commands ::clock_arrival::latencies] ne ""} {
    rename ::clock_arrival::latencies ::clock_arrival::flat_all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      set dropped 0
      dict for {clock pins} [flat_all_latencies $skip] {
        dict for {pin corners} $pins {
          set name [sta::get_full_name $pin]
          if {[lsearch -exact $::lanes [lindex [split $name /] 0]] >= 0} {
            incr dropped
            continue
          }
          dict set found $clock $pin $corners
        }
      }
      set ::lane_registers_dropped $dropped
      return $found
    }
  }
  return $result
}
set lane_registers_dropped -1

foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set sdc_messages ""
foreach sdc $sdcs {
  sta::redirect_string_begin
  set sdc_failed [catch {read_sdc $sdc} sdc_error]
  append sdc_messages [sta::redirect_string_end]
  if {$sdc_failed} {
    break
  }
}
rename ::get_cells {}
rename ::flat_get_cells ::get_cells
rename ::source {}
rename ::flat_source ::source
foreach pattern $escaped {
  puts "flat_timing: note: cell pattern $pattern matched with escaped brackets"
}
if {$sdc_failed} {
  puts -nonewline $sdc_messages
  fail "$sdc: $sdc_error"
}
puts -nonewline $sdc_messages
if {$lane_registers_dropped <= 0} {
  fail "the port budgets left out $lane_registers_dropped lane registers (-1: the constraints never measured the clock arrivals)"
}
puts "flat_timing: note: port budgets count from the top's registers, $lane_registers_dropped lane register arrivals left out"
open_held_gates
if {[llength $opened]} {
  puts "flat_timing: note: test enable set to 0 at [llength $opened] clock gates held open by it"
}

# Timer settings of sign-off
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Objects not found: instance, clock, library cell, net, pin, port, and an
# exception left without objects
set unmatched [regexp -all -inline -line {^Warning (?:349|351|354|361|363|366|471):.*$} $sdc_messages]

# =============================================================================
# Annotation
# =============================================================================
# A driver without parasitics fails unless its net has no load, such as the
# clock tree's dummy loads and the unused SRAM read bits. A partially
# annotated driver, listed with the loads that its parasitics miss (two
# leading spaces against one), fails on any such load.
report_parasitic_annotation -report_unannotated > $output.annotation
set channel [open $output.annotation]
set lines [split [read $channel] "\n"]
close $channel
set headers 0
set partial ""
set driver ""
set unannotated {}
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    incr headers
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^( {1,2})(\S+)$} $line -> indent name]} {
    fail "annotation report unreadable at: $line"
  }
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "annotation report unreadable at: $line"
  }
  if {$indent eq "  "} {
    if {($pin eq "" || ![get_property $pin is_hierarchical]) && [lindex $unannotated end] ne $driver} {
      lappend unannotated $driver
    }
    continue
  }
  set driver $name
  if {$partial ne "" || $net eq "" || $net eq "NULL"} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      lappend unannotated $name
      break
    }
  }
}
if {$headers != 2} {
  fail "annotation report unreadable: [lindex $lines 0]"
}

# =============================================================================
# Clocks
# =============================================================================
# Every register clocked
sta::redirect_string_begin
check_setup -no_clock
set unclocked [regexp -inline {There (?:are|is) \d+ unclocked[^\n]*} [sta::redirect_string_end]]

# =============================================================================
# Slack
# =============================================================================
set figures [dict create mode $mode corner $corner]
set problems {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) >= 1e29} {
    fail "no constrained $check path"
  }
  dict set figures ${check}_wns [format %.1f $worst]
  dict set figures ${check}_tns [format %.1f [sta::total_negative_slack -$side]]
}

# =============================================================================
# Path reports
# =============================================================================
set fields {slew capacitance input_pin net}
report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 1 > $output.rpt
report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 1 >> $output.rpt

# Worst path overall, through any lane pin and into a lane
# A search frees the paths of the one before, so each is read and reported
# at once.
proc worst_path {side args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 \
                      -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set boundary   [get_pins -of_objects [get_cells $lanes]]
set lane_cells [get_cells [lmap lane $lanes {string cat $lane /*}]]
foreach {check side} {setup max hold min} {
  foreach {scope filter} [list all {} cross [list -through $boundary] lane [list -to $lane_cells]] {
    set worst [worst_path $side {*}$filter]
    if {$worst eq ""} {
      dict set figures ${check}_${scope} none
      lappend problems "no $check path found for $scope"
      continue
    }
    dict set figures ${check}_${scope}      [format %.1f [sta::time_sta_ui [$worst slack]]]
    dict set figures ${check}_${scope}_from [get_full_name [[[$worst path] start_path] pin]]
    dict set figures ${check}_${scope}_to   [get_full_name [$worst pin]]
    if {$scope eq "cross"} {
      sta::redirect_file_append_begin $output.rpt
      sta::report_line "Worst $check path across a lane boundary\n"
      sta::report_path_end $worst
      sta::redirect_file_end
    }
  }
}

# =============================================================================
# Slew across the boundary
# =============================================================================
# The top's sign-off reads a lane pin against the limit in the lane's timing
# view, and the lane's against its own input constraints. Here the lane's
# cells behind those pins are read at their Liberty limits with the top's
# nets in front of them. Pins over the limit inside a lane fail the check;
# those of the top are counted, since the top's sign-off judges them.
if {[catch {set over_limit [slew_pins]} message]} {
  fail $message
}
set lane_slew {}
set top_slew {}
dict for {pin slew} $over_limit {
  set in_lane 0
  foreach lane $lanes {
    if {[string first $lane/ $pin] == 0} {
      set in_lane 1
    }
  }
  if {$in_lane} {
    lappend lane_slew [list $pin $slew]
  } else {
    lappend top_slew [list $pin $slew]
  }
}
dict set figures slew_pins_top  [llength $top_slew]
dict set figures slew_pins_lane [llength $lane_slew]
if {[llength $lane_slew]} {
  set worst [lindex [lsort -real -decreasing -index 1 $lane_slew] 0]
  dict set figures slew_worst_lane "[lindex $worst 0] [lindex $worst 1]"
  lappend problems "[llength $lane_slew] pins inside the lanes over their slew limit, worst [lindex $worst 0] at [lindex $worst 1] ps"
} else {
  dict set figures slew_worst_lane none
}
sta::redirect_file_append_begin $output.rpt
sta::report_line "Pins over their slew limit\n"
report_check_types -max_slew -violators
sta::redirect_file_end

# =============================================================================
# Forwarded clocks
# =============================================================================
# Clock arrival at the output of each forwarded-clock port buffer, the last
# cell before the port, so that the neighbors' budget can be read against
# the top's own arrival. A port buffer that no clock reaches in this mode
# reads none. The property is in the user unit, ps with the kit's Liberty.
foreach port {clk_out aclk_out} {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "found [llength $drivers] drivers of the $port port"
  }
  set arrival [get_property [lindex $drivers 0] arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    dict set figures ${port}_arrival none
  } else {
    dict set figures ${port}_arrival [format %.1f $arrival]
  }
}

# =============================================================================
# Verdict
# =============================================================================
foreach line $unmatched {
  lappend problems "constraint matches nothing in the flat netlist: $line"
}
if {[llength $held_open]} {
  lappend problems "[llength $held_open] clock gates held open by their enable, first [lindex $held_open 0]"
}
if {[llength $unclocked]} {
  lappend problems [lindex $unclocked 0]
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded drivers with missing or partial parasitics, first [lindex $unannotated 0]"
}
foreach check {setup hold} {
  if {[dict get $figures ${check}_wns] < 0} {
    lappend problems "$check WNS [dict get $figures ${check}_wns] ps"
  }
}
dict set figures escaped  [join $escaped " "]
dict set figures opened   [llength $opened]
dict set figures problems [join $problems "; "]
dict set figures verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]

set channel [open $output.summary w]
dict for {key value} $figures {
  puts $channel "$key\t$value"
}
close $channel

foreach problem $problems {
  puts "flat_timing: $problem"
}
puts "flat_timing: $mode $corner [dict get $figures verdict]"
exit [expr {[llength $problems] ? 1 : 0}]
