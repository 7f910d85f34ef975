# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches the scan flip-flops into four chains by location
# -----------------------------------------------------------------------------
read_db $::env(RESULTS_DIR)/3_1_place_gp_skip_io.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Trial placement
# The flow skips the placement without pins, since every pin is placed by
# the floorplan. A wirelength-driven placement gives the chains their order,
# and the full placement after the stitch starts again from it.
set padding [expr { [info exists ::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)] ?
                    $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) : 0 }]
global_placement -density $::env(PLACE_DENSITY) -pad_left $padding -pad_right $padding

set chain_count 4
set lockup_prefix scan_lockup_

# --- Chain ports ---------------------------------------------------------------
# Each level stitches its own chains on its four highest scan ports. The
# lower ports of the top pass through the lanes.
set port_count 0
while { [$block findBTerm "scan_in\[$port_count\]"] != "NULL" } {
  incr port_count
}
if { $port_count < $chain_count } {
  error "scan stitch: $port_count scan_in ports, need $chain_count"
}
set first_port [expr { $port_count - $chain_count }]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# --- Scan flip-flops -----------------------------------------------------------
# The domain of a flip-flop is the net at the root of its clock, found
# through the clock gates and buffers in front of it. A root clock gate,
# whose test pin takes test_mode, starts a domain of its own: clk and aclk
# leave one root net through two such gates, and a chain that passes from
# one to the other needs a lock-up latch.
proc is_root_gate { inst } {
  set test_net [[$inst findITerm SE] getNet]
  if { $test_net == "NULL" } {
    return 0
  }
  foreach bterm [$test_net getBTerms] {
    if { [$bterm getName] == "test_mode" } {
      return 1
    }
  }
  return 0
}

proc clock_root { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if { [string match ICG* [$master getName]] && [is_root_gate [$driver getInst]] } {
      return $net
    } elseif { [string match ICG* [$master getName]] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [string match BUF* [$master getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return $net
    }
  }
  error "scan stitch: clock root not found"
}

set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    error "scan stitch: [$inst getName] has no clock"
  }
  dict lappend domains [[clock_root $clock_net] getName] $inst
}
if { [dict size $domains] == 0 } {
  error "scan stitch: no scan flip-flops"
}

# --- Order ---------------------------------------------------------------------
# Flip-flops follow a Hilbert curve over the core, one domain after the other,
# largest first. Cutting that order into equal parts gives compact chains
# with at most one change of clock in each.
set core      [$block getCoreArea]
set core_side [expr { max([$core dx], [$core dy]) }]
set grid      1024

proc hilbert_index { grid x y } {
  set index 0
  for { set side [expr { $grid / 2 }] } { $side > 0 } { set side [expr { $side / 2 }] } {
    set rx [expr { ($x & $side) > 0 }]
    set ry [expr { ($y & $side) > 0 }]
    incr index [expr { $side * $side * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $grid - 1 - $x }]
        set y [expr { $grid - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc grid_position { inst } {
  global core core_side grid
  lassign [centre [$inst getBBox]] x y
  set x [expr { int(($grid - 1) * double($x - [$core xMin]) / $core_side) }]
  set y [expr { int(($grid - 1) * double($y - [$core yMin]) / $core_side) }]
  return [list [expr { min(max($x, 0), $grid - 1) }] [expr { min(max($y, 0), $grid - 1) }]]
}

set domain_names [lsort -command { apply {{a b} {
  expr { [llength [dict get $::domains $b]] - [llength [dict get $::domains $a]] }
}} } [dict keys $domains]]

set order {}
foreach domain $domain_names {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lappend keyed [list [hilbert_index $grid {*}[grid_position $inst]] [$inst getName] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
}

set total [llength $order]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
  lappend chains [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length
}

# A chain runs in whichever direction puts its ends nearer its two pins
proc distance { bterm inst } {
  lassign [centre [$bterm getBBox]] pin_x pin_y
  lassign [centre [$inst getBBox]] x y
  return [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set port [expr { $first_port + $chain }]
  set in_pin  [$block findBTerm "scan_in\[$port\]"]
  set out_pin [$block findBTerm "scan_out\[$port\]"]
  set head [lindex $members 0]
  set tail [lindex $members end]
  if { [distance $in_pin $tail] + [distance $out_pin $head] <
       [distance $in_pin $head] + [distance $out_pin $tail] } {
    lset chains $chain [lreverse $members]
  }
}

# --- Old scan-in ties and scan-out drivers -------------------------------------
set loose_nets {}
foreach inst $order {
  set si [$inst findITerm SI]
  if { [$si getNet] != "NULL" } {
    lappend loose_nets [$si getNet]
    $si disconnect
  }
}

set out_nets {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [port_net "scan_out\[[expr { $first_port + $chain }]\]"]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend loose_nets [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  lappend out_nets $net
}

# Ties and buffers that now drive nothing go too
# The nets are taken in the order of their names. Sorted as objects, they
# came in the order of their addresses, which differs from run to run, and
# so did the database's object numbers after the removals, and with them
# the placement, the routes and both levels.
set removed_cells 0
foreach name [lsort -unique [lmap net $loose_nets { $net getName }]] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed_cells
  }
  odb::dbNet_destroy $net
}

# --- Stitch --------------------------------------------------------------------
# SDFH has only QN, so every stage inverts. A lock-up latch, open while the
# launching clock is low, holds each bit for half a cycle where the chain
# changes clock, since the next stage sits on another branch of the tree.
proc output_net { inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

set latch_count 0
proc lockup_latch { launch chain { net "" } } {
  global block db latch_count lockup_prefix
  regexp {_ASAP7_75t_([A-Z]+)$} [[$launch getMaster] getName] -> vt
  set name ${lockup_prefix}${chain}_$latch_count
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] $name]
  if { $net == "" } {
    set net [odb::dbNet_create $block ${name}_q]
  }
  [$latch findITerm D] connect [output_net $launch]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm Q] connect $net
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr latch_count
  return [list $latch $net]
}

# Chain ends
# The top's chains end on a lock-up latch, which gives the tester half a
# cycle more hold margin at scan_out. A lane's chains end on their last
# flip-flop, since a lane's scan_out has 650 ps outside in the functional
# mode, which a latch opening at the falling edge misses by about 260 ps, and
# the top passes it straight to a pin.
set end_latch [expr { $::env(DESIGN_NAME) != "wme_lane" }]

proc domain_of { inst } {
  return [[clock_root [[$inst findITerm CLK] getNet]] getName]
}

set summary {}
set listing {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [expr { $first_port + $chain }]
  set members [lindex $chains $chain]
  set net [port_net "scan_in\[$port\]"]
  set previous ""
  set latches 0
  set elements {}
  foreach inst $members {
    if { $previous != "" } {
      set net [output_net $previous]
      if { [domain_of $previous] != [domain_of $inst] } {
        lassign [lockup_latch $previous $port] latch net
        lappend elements "latch [$latch getName]"
        incr latches
      }
    }
    [$inst findITerm SI] connect $net
    lappend elements "flop [$inst getName] [domain_of $inst]"
    set previous $inst
  }
  if { $end_latch } {
    lassign [lockup_latch $previous $port [lindex $out_nets $chain]] latch
    lappend elements "latch [$latch getName]"
    incr latches
  } else {
    set out_pin [$block findBTerm "scan_out\[$port\]"]
    $out_pin disconnect
    odb::dbNet_destroy [lindex $out_nets $chain]
    $out_pin connect [output_net $previous]
  }

  set length [llength $members]
  set polarity [expr { $length % 2 ? "inverting" : "non-inverting" }]
  lappend summary [list $chain "scan_in\[$port\]" "scan_out\[$port\]" $length $latches $polarity]
  lappend listing "chain $chain scan_in\[$port\] scan_out\[$port\] $length $polarity" {*}$elements
}

global_connect

# --- Reports -------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/3_2_scan_chains.txt w]
puts $report [format "%-6s %-14s %-14s %6s %8s  %s" chain scan_in scan_out flops latches polarity]
foreach line $summary {
  puts $report [format "%-6s %-14s %-14s %6d %8d  %s" {*}$line]
}
puts $report ""
foreach domain $domain_names {
  puts $report [format "domain %-30s %6d" $domain [llength [dict get $domains $domain]]]
}
puts $report "flops           $total"
puts $report "lockup_latches  $latch_count"
puts $report "removed_cells   $removed_cells"
close $report

set channel [open $::env(RESULTS_DIR)/3_2_scan_order.txt w]
puts $channel [join $listing "\n"]
close $channel

foreach line $summary {
  puts [format "Scan chain %d: %s to %s, %d flip-flops, %d lock-up latches, %s" {*}$line]
}
puts "Scan stitch: $total flip-flops, $latch_count lock-up latches, $removed_cells tie and buffer cells removed"

write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
