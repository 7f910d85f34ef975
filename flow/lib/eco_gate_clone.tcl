# -----------------------------------------------------------------------------
# eco_gate_clone.tcl
# Clock-gate enables that miss setup: the enable's gate cloned at the clock
# gate, fed from the sources of its inputs
# -----------------------------------------------------------------------------
# A clock gate's enable is checked against the gate's own clock, which comes
# earlier in the tree than the registers that it clocks. Where the logic that
# forms the enable sits among its other loads, far from the clock gate, the
# enable crosses the die twice. The routed top of 1fc7ec8 read -45.2 ps at SS
# into the enable of the egress port registers' clock gate: out_ready ran from
# its pin at the north-east corner to the gate at the central channel's
# crossing, 125 um west, and back 96 um east to the clock gate.
#
# clone_enable_gates gives each clock gate whose enable misses setup by more
# than its margin a copy of the enable's last logic gate, placed at the clock
# gate and driving the enable alone. Each input of the copy is taken from the
# source of the original's input: the net ahead of any chain of buffers, up to
# a port or a logic cell's output. The original keeps its other loads.
# The copy computes the function of the original from the same signals, so
# the enable keeps its value at every cycle. Legalization places the copy
# (eco_finish), and the repair round after it buffers the new wires.

# Master names of the cells that a trace passes through
proc clone_is_buffer { inst } {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

# The one signal input and the output of a buffer
proc clone_buffer_pins { inst } {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Driving instance of a net, or "" for a port or an undriven net
proc clone_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net ahead of the chain of buffers that drives net
proc clone_source_net { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [clone_driver $net]
    if { $driver == "" || ![clone_is_buffer $driver] } {
      return $net
    }
    set input [lindex [clone_buffer_pins $driver] 0]
    if { $input == "" || [$input getNet] == "NULL" } {
      return $net
    }
    # A port's own buffer stays between the port and the logic: on the top
    # of 18b8270 a copy fed from the out_ready port net failed sign-off's
    # check of a buffer at each port
    if { [llength [[$input getNet] getBTerms]] > 0 } {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

# Clones the enable gates; returns report lines
proc clone_enable_gates { block margin } {
  set lines {}
  set count 0
  foreach inst [$block getInsts] {
    if { ![regexp {^ICG} [[$inst getMaster] getName]] } {
      continue
    }
    set enable [$inst findITerm ENA]
    if { $enable == "NULL" || [$enable getNet] == "NULL" } {
      continue
    }
    set enable_pin [get_pins [$inst getName]/ENA]
    set slack [get_property $enable_pin slack_max]
    if { $slack >= $margin } {
      continue
    }
    # The last logic gate ahead of the enable, through buffers only, and the
    # loads of the nets on the way
    set net [$enable getNet]
    set gate ""
    set other_loads 0
    for { set depth 0 } { $depth < 32 } { incr depth } {
      set loads [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
      incr other_loads [expr { $loads - 1 }]
      set driver [clone_driver $net]
      if { $driver == "" } {
        break
      }
      if { ![clone_is_buffer $driver] } {
        set gate $driver
        break
      }
      set net [[lindex [clone_buffer_pins $driver] 0] getNet]
    }
    set name [$inst getName]
    if { $gate == "" } {
      lappend lines [format "  kept     %-40s %+7.1f ps, no logic gate ahead of the enable" $name $slack]
      continue
    }
    set outputs [lmap iterm [$gate getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
    if { [llength $outputs] != 1 || $other_loads == 0 } {
      lappend lines [format "  kept     %-40s %+7.1f ps, %s drives the enable alone" $name $slack [$gate getName]]
      continue
    }
    # The copy, at the clock gate
    set copy [odb::dbInst_create $block [$gate getMaster] "enable_clone_$count"]
    set location [$inst getLocation]
    $copy setLocation [lindex $location 0] [lindex $location 1]
    $copy setPlacementStatus PLACED
    set sources {}
    foreach iterm [$gate getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set source [clone_source_net [$iterm getNet]]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $source
      lappend sources "[[$iterm getMTerm] getName]=[$source getName]"
    }
    set copy_net [odb::dbNet_create $block "enable_clone_net_$count"]
    [$copy findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $copy_net
    $enable disconnect
    $enable connect $copy_net
    lappend lines [format "  cloned   %-40s %+7.1f ps, %s (%s) as %s: %s" \
      $name $slack [$gate getName] [[$gate getMaster] getName] [$copy getName] [join $sources " "]]
    incr count
  }
  lappend lines "enable_clones  $count"
  return $lines
}
