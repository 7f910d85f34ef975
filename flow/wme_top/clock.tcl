# -----------------------------------------------------------------------------
# clock.tcl
# Clock tree settings of the wme_top level
# -----------------------------------------------------------------------------

# PLL clock output
# The PLL's CLK_OUT pin is declared USE CLOCK, and the database then takes it
# for a clock input, so the root net has no driver. The tree builder skips
# that net, and its latency balancing stops with a crash on a root without a
# driver or port. The pin is a plain signal while the tree is built and is
# declared a clock again afterwards (clock_repair.tcl).
set ::pll_clock_pin [[[ord::get_db] findMaster wme_pll] findMTerm CLK_OUT]
$::pll_clock_pin setSigType SIGNAL

# Tree wires
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts SRAM clock pins on the macro tree of the lanes, which
# clocks them far ahead of the registers that feed them. They are taken off
# the clock net here and hung on the register tree once it is built
# (clock_repair.tcl).
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram_* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::held_clock_pins [list [$inst getName] clk [[$pin getNet] getName]]
  $pin disconnect
}
if { [llength $::held_clock_pins] != 3 } {
  error "expected 3 SRAM clock pins, found [llength $::held_clock_pins]"
}

# Forwarded clocks
# clk_out and aclk_out leave through port buffers on the root nets of their
# trees, where they would leave about one insertion delay ahead of the port
# registers. The buffers are held off the tree in the same way and fed from
# a leaf, so that the ports see the arrival of the registers.
foreach port {clk_out aclk_out} {
  set driver [[[[ord::get_db_block] findBTerm $port] getNet] getFirstOutput]
  set inst [$driver getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    error "$port is driven by [[$inst getMaster] getName], expected a port buffer"
  }
  set pin [$inst findITerm A]
  lappend ::held_clock_pins [list [$inst getName] A [[$pin getNet] getName]]
  $pin disconnect
}

# Lock-up latches at the scan outputs
# Each chain ends on a lock-up latch beside its last flip-flop, on that
# flip-flop's clock net. Where that net comes from a clock gate whose other
# registers lie elsewhere, the latch hangs on a long wire: the routed top's
# latch at scan_out[19] arrived 56.8 ps after the mean at SS, against the
# 53.3 ps allowed at a port. The end latches are held off the tree in the
# same way and fed from the nearest ungated leaf below the clock gates' own
# root. In the scan modes test_mode opens every clock gate, so the latch
# sees the same edges as before; in the functional mode it passes the held
# output of its flip-flop.
set root_gates {u_clock_reset.u_root_gate.u_icg u_clock_reset.u_aclk_gate.u_icg}
set end_latches 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  # The latch's output reaches a scan_out port directly or through buffers.
  # Placement repair can leave two or more in a row: the closing run of
  # d440487 reached scan_out[17] through two, missed this test with one
  # buffer allowed, and left the latch on a gated branch 1,040 ps after the
  # clock edge (setup -147.4 ps at the port).
  set ports {}
  set nets [list [[$inst findITerm Q] getNet]]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      lappend ports {*}[lmap bterm [$net getBTerms] { $bterm getName }]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if { $out != "NULL" } {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  if { [lsearch -glob $ports scan_out*] < 0 } {
    continue
  }
  # Root of the latch's clock: up through the clock gates below the root gates
  set pin [$inst findITerm CLK]
  set root [$pin getNet]
  while { 1 } {
    set driver [$root getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set gate [$driver getInst]
    if { ![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $root_gates } {
      break
    }
    set root [[$gate findITerm CLK] getNet]
  }
  lappend ::held_clock_pins [list [$inst getName] CLK [$root getName]]
  $pin disconnect
  incr end_latches
}
# Every scan_out port comes through buffers from a lane or from one of the
# top's own chains, and each of those ends on a lock-up latch
set top_chains 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  while { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set driver [[[$driver getInst] findITerm A] getNet]
    set driver [$driver getFirstOutput]
  }
  if { $driver == "NULL" } {
    error "[$bterm getName] has no driver behind its buffers"
  }
  set source [$driver getInst]
  if { [string match scan_lockup_* [$source getName]] } {
    incr top_chains
  } elseif { ![[$source getMaster] isBlock] } {
    error "[$bterm getName] comes from [$source getName], neither a lane nor a lock-up latch"
  }
}
if { $end_latches != $top_chains } {
  error "found $end_latches lock-up latches held for $top_chains top scan chains"
}
puts "Clock tree: $end_latches end-of-chain lock-up latches held off the tree"

puts "Clock tree: [llength $::held_clock_pins] clock pins held off the tree"

# Root cells
# The clock wrappers name the smallest clock gate and multiplexer. At the
# root they drive the first tree buffers and the lock synchronizer, and the
# root gate's output slew read 86.9 ps at the slow corner after the tree,
# against the clock slew limit of 60 ps. They are sized up before the tree
# is built, so that its latencies count with them. Both root gates get the
# same cell, so clk and aclk leave the root alike.
foreach {name master} {
  u_clock_reset.u_root_gate.u_icg      ICGx4_ASAP7_75t_R
  u_clock_reset.u_aclk_gate.u_icg      ICGx4_ASAP7_75t_R
  u_clock_reset.u_core_test_mux.u_mux  AO22x2_ASAP7_75t_R
} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "clock root cell $name not found"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
