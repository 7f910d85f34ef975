# -----------------------------------------------------------------------------
# eco_rc.tcl
# Wire capacitance of the placement estimate against the extracted one
# -----------------------------------------------------------------------------
# The repair round (eco_route.tcl) judges the nets that it changes by the
# placement estimate, which takes the platform's signal wire resistance and
# capacitance per micron over a Steiner tree. This session measures how far
# that estimate lies from the extracted parasitics on the same database:
# it estimates every net from placement, reads the signal nets' wire
# capacitance, then reads the SPEF that eco.tcl extracted and reads it again.
# The ratio of the sums over the nets whose estimate is at least
# ECO_RC_MIN_CAP fF (default 2, about 12 um of wire, where the wire outweighs
# the pins) goes to ECO_RC_FILE, which eco_wire_rc.tcl applies to the
# signal wire capacitance of a later repair session.
#
# Resistance is not scaled. On the ECO result of the e88a966 top the
# extracted resistance of those nets was 9% below the estimate (26% below on
# nets of 10 fF and more; scripts/spef_compare.py), so the unscaled estimate
# stays on the slow side.
#
# The session stops with an error when fewer than 1,000 nets qualify or the
# ratio lies outside 0.5 to 2, so that no estimate is scaled by a figure
# that the design does not support.
source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "eco_rc.tcl measures one corner a session, got CORNERS = $::env(CORNERS)"
}
foreach var { ECO_DATABASE ECO_RC_FILE } {
  if { ![env_var_exists_and_non_empty $var] } {
    error "eco_rc.tcl needs $var"
  }
}
set database $::env(ECO_DATABASE)
set min_cap [expr { [env_var_exists_and_non_empty ECO_RC_MIN_CAP] ? $::env(ECO_RC_MIN_CAP) : 2.0 }]
load_design $database 5_route.sdc
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# Signal nets: neither supply nor clock
set nets {}
foreach dbnet [[ord::get_db_block] getNets] {
  if { [$dbnet isSpecial] || [$dbnet getSigType] in { POWER GROUND CLOCK } } {
    continue
  }
  set net [sta::find_net [$dbnet getName]]
  if { $net != "NULL" && $net != "" } {
    lappend nets $net
  }
}

proc wire_caps { nets scene } {
  set caps {}
  foreach net $nets {
    lappend caps [$net wire_capacitance $scene max]
  }
  return $caps
}

estimate_parasitics -placement
set estimated [wire_caps $nets $scene]
read_spef $::env(RESULTS_DIR)/[file rootname $database].spef
set extracted [wire_caps $nets $scene]

set count 0
set sum_estimated 0.0
set sum_extracted 0.0
set limit [expr { $min_cap * 1e-15 }]
foreach e $estimated x $extracted {
  if { $e >= $limit } {
    incr count
    set sum_estimated [expr { $sum_estimated + $e }]
    set sum_extracted [expr { $sum_extracted + $x }]
  }
}
if { $count < 1000 } {
  error "eco_rc.tcl: $count signal nets of at least $min_cap fF estimated, fewer than 1000"
}
set scale [expr { $sum_extracted / $sum_estimated }]
if { $scale < 0.5 || $scale > 2.0 } {
  error [format "eco_rc.tcl: wire capacitance ratio %.3f outside 0.5 to 2" $scale]
}
set line [format "signal_wire_capacitance_scale %.4f nets %d estimated %.1f fF extracted %.1f fF database %s corner %s" \
  $scale $count [expr { $sum_estimated * 1e15 }] [expr { $sum_extracted * 1e15 }] $database $::env(CORNERS)]
set out [open $::env(ECO_RC_FILE) w]
puts $out $line
close $out
puts $line
