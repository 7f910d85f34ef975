# -----------------------------------------------------------------------------
# scan_swap.tcl
# Swaps functional flip-flops for scan flip-flops
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable
set scan_enable_port [$block findBTerm scan_enable]
if { $scan_enable_port == "NULL" } {
  error "scan swap: no scan_enable port"
}
set scan_enable_net [$scan_enable_port getNet]

# Synchronizer paths from synthesis
set exclude_file $::env(RESULTS_DIR)/1_2_scan_exclude.txt
if { ![file exists $exclude_file] } {
  error "scan swap: $exclude_file is missing"
}
set channel [open $exclude_file r]
set exclude_paths [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

# Clock dividers
# A register whose output reaches a clock pin through gates generates a
# clock. It keeps its plain flip-flop, since a scan multiplexer there would
# put a test path into the clock.
set ::sequential_masters {DFF* SDF* DHL* DLL* ICG* ASYNC*}

proc is_sequential { master } {
  foreach pattern $::sequential_masters {
    if { [string match $pattern [$master getName]] } {
      return 1
    }
  }
  return [$master isBlock]
}

proc drives_clock_pin { net depth } {
  if { $net == "NULL" || $depth > 6 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getSigType] == "CLOCK" ||
         ([$master isBlock] && [string match -nocase clk* [[$iterm getMTerm] getName]]) } {
      return 1
    }
    if { [is_sequential $master] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [drives_clock_pin [$output getNet] [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

# Flip-flops to swap
set swaps {}
set kept_synchronizer 0
set kept_divider 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN?x([1-4])_ASAP7_75t_([A-Z]+)$} $name -> size vt] } {
    continue
  }
  set excluded 0
  foreach path $exclude_paths {
    if { [string first "$path." [$inst getName]] == 0 } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept_synchronizer
    continue
  }
  set output [$inst findITerm [expr { [string match DFFHQN* $name] ? "QN" : "Q" }]]
  if { [drives_clock_pin [$output getNet] 0] } {
    incr kept_divider
    puts "Scan swap keeps clock divider [$inst getName]"
    continue
  }
  lappend swaps $inst
}

# Scan-in ties
# SI is tied low until the chains are stitched. One tie cell serves sixteen
# flip-flops in name order, which keeps each tie net within one register.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set ties_per_cell 16
set tie_count 0
set tie_net "NULL"

# Swap
set swaps [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $swaps]
set swapped 0
foreach inst $swaps {
  set name [$inst getName]
  regexp {^DFFHQ(N?)x([1-4])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> inverted size vt
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set data_net  [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  if { $inverted == "N" } {
    set output_net [[$inst findITerm QN] getNet]
  } else {
    set output_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  # SDFH has only QN, so a Q flip-flop gets an inverter behind it
  if { $inverted == "N" } {
    [$scan_inst findITerm QN] connect $output_net
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_qn_inv]
    set inner_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $inner_net
    [$inverter findITerm A] connect $inner_net
    [$inverter findITerm Y] connect $output_net
  }
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm SE] connect $scan_enable_net

  if { $swapped % $ties_per_cell == 0 } {
    set tie_inst [odb::dbInst_create $block $tie_master scan_tie_$tie_count]
    set tie_net [odb::dbNet_create $block scan_tie_net_$tie_count]
    [$tie_inst findITerm $tie_pin] connect $tie_net
    incr tie_count
  }
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

# Clock gate test enables
# Gates inferred by synthesis have SE on a tie cell, and take scan_enable here.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set enable_net [$enable getNet]
  if { $enable_net == "NULL" } {
    continue
  }
  set driver [$enable_net getFirstOutput]
  if { $driver != "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    $enable disconnect
    $enable connect $scan_enable_net
    incr gates
    if { [llength [$enable_net getITerms]] == 1 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $enable_net
    }
  }
}

# Unswapped flip-flops
set unswapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match DFF* $name] || [string match ASYNC* $name] } {
    dict incr unswapped $name
  }
}

puts "Scan swap: $swapped flip-flops swapped, $tie_count tie cells, $gates clock gates on scan_enable"
puts "Scan swap: kept $kept_synchronizer synchronizer and $kept_divider divider flip-flops"
dict for {master count} $unswapped {
  puts "Scan swap: $count $master left without scan"
}
