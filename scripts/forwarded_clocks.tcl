# -----------------------------------------------------------------------------
# forwarded_clocks.tcl
# Forwarded-clock lag against the port groups that each clock serves
# -----------------------------------------------------------------------------
# Times the top from its hand-off views at one corner in the functional mode:
# the kit's Liberty, the SRAM, PLL and lane views, the top's netlist and
# SPEF, and its functional constraints read with the tree built. For clk_out
# and aclk_out it gives the clock arrival at the port buffer's output, the
# mean register arrival of the clock that it forwards, their difference (the
# lag), and the worst input setup slack and output hold slack of the ports
# that the clock serves, each less the lag: a neighbor clocked from a late
# forwarded clock launches late into the block's inputs and captures late
# from its outputs. Run in sta:
#   FC_HANDOFF=build/handoff FC_CORNER=SS sta -no_splash -exit scripts/forwarded_clocks.tcl
proc fail {message} {
  puts "forwarded_clocks: FAIL $message"
  exit 1
}

proc existing {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

foreach name {FC_HANDOFF FC_CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root    [file normalize [file dirname [info script]]/..]
set handoff $::env(FC_HANDOFF)
set corner  $::env(FC_CORNER)
if {$corner ni {SS TT FF}} {
  fail "FC_CORNER is $corner, not SS, TT or FF"
}
set lower [string tolower $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# =============================================================================
# Design
# =============================================================================
suppress_msg 1212
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz \
                                $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_220122.lib.gz]
    if {[llength $found] != 1} {
      fail "found [llength $found] kit libraries for $group $vt $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach vt {LVT RVT SLVT} {
  read_liberty [existing $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [existing $libraries/fakeram_256x64.lib]
read_liberty [existing $libraries/fakeram_256x128.lib]
read_liberty [existing $handoff/wme_pll_$lower.lib]
read_liberty [existing $handoff/wme_lane_$lower.lib]
read_verilog [existing $handoff/wme_top.v]
link_design wme_top
read_spef [existing $handoff/wme_top_$lower.spef]

set ::clock_tree_built 1
read_sdc [existing $root/constraints/wme_top_func.sdc]
set_propagated_clock [all_clocks]

# =============================================================================
# Figures
# =============================================================================
proc worst_slack {ports check} {
  if {[llength $ports] == 0} {
    fail "a port group is empty"
  }
  set option [expr {$check eq "setup" ? "max" : "min"}]
  set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $ports -path_delay $option -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check path $direction [get_full_name [lindex $ports 0]]"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    fail "the $check slack $direction [get_full_name [lindex $ports 0]] reads $slack"
  }
  set pin [get_property [lindex $paths 0] [expr {$direction eq "-from" ? "startpoint" : "endpoint"}]]
  return [list $slack [get_full_name $pin]]
}

proc ports_of {patterns direction} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

set groups [dict create \
  clk_out  [list clk  [ports_of {in_valid in_data* in_last} input] \
                      [ports_of {out_valid out_data* out_last out_tag*} output]] \
  aclk_out [list aclk [ports_of {s_axi_*} input] [ports_of {s_axi_*} output]]]

puts [format "forwarded_clocks: %-8s %-6s %10s %10s %8s %14s %10s %14s %10s" \
  port corner "port (ps)" "mean (ps)" "lag" "in setup" "left" "out hold" "left"]
dict for {port group} $groups {
  lassign $group clock inputs outputs
  set drivers [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "found [llength $drivers] drivers of the $port port"
  }
  set arrival [get_property [lindex $drivers 0] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock reaches the $port port buffer"
  }
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    fail "no mean register arrival of $clock"
  }
  set lag [expr {$arrival - $mean}]
  lassign [worst_slack $inputs setup] setup setup_port
  lassign [worst_slack $outputs hold] hold hold_port
  puts [format "forwarded_clocks: %-8s %-6s %10.1f %10.1f %8.1f %14.1f %10.1f %14.1f %10.1f  %s, %s" \
    $port $corner $arrival $mean $lag $setup [expr {$setup - $lag}] $hold [expr {$hold - $lag}] \
    $setup_port $hold_port]
}
puts "forwarded_clocks: done"
