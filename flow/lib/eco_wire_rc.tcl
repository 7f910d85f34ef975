# -----------------------------------------------------------------------------
# eco_wire_rc.tcl
# Layer parasitics of a repair session, with the signal wire capacitance
# scaled to the extracted parasitics
# -----------------------------------------------------------------------------
# Sourced through LAYER_PARASITICS_FILE in place of the block's own file,
# which is ECO_BLOCK_PARASITICS_FILE. ECO_RC_FILE holds the ratio that
# eco_rc.tcl measured on the session's database; the signal wire capacitance
# per micron of every corner is multiplied by it, the resistance is kept.
# A missing or unparsed file stops the session.
source $::env(ECO_BLOCK_PARASITICS_FILE)
if { ![env_var_exists_and_non_empty ECO_RC_FILE] || ![file readable $::env(ECO_RC_FILE)] } {
  error "eco_wire_rc.tcl: no ECO_RC_FILE to read"
}
set rc_in [open $::env(ECO_RC_FILE)]
set rc_line [gets $rc_in]
close $rc_in
if { ![regexp {^signal_wire_capacitance_scale ([0-9]+\.[0-9]+) } $rc_line -> rc_scale]
     || $rc_scale < 0.5 || $rc_scale > 2.0 } {
  error "eco_wire_rc.tcl: cannot use '$rc_line' from $::env(ECO_RC_FILE)"
}
set rc_scene [sta::cmd_scene]
# est:: returns ohm/m and F/m; set_wire_rc takes the user units per micron.
set rc_res [expr { [est::wire_signal_resistance $rc_scene] * [sta::distance_ui_sta 1.0] \
                   / [sta::resistance_ui_sta 1.0] }]
set rc_cap [expr { [est::wire_signal_capacitance $rc_scene] * $rc_scale * [sta::distance_ui_sta 1.0] \
                   / [sta::capacitance_ui_sta 1.0] }]
set_wire_rc -signal -resistance $rc_res -capacitance $rc_cap
puts [format "eco_wire_rc: signal wire capacitance scaled by %s to %.5f per um, resistance %.5f per um" \
  $rc_scale $rc_cap $rc_res]
