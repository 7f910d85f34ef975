# -----------------------------------------------------------------------------
# clock.tcl
# Clock tree settings of the wme_lane partition
# -----------------------------------------------------------------------------

# Tree wires
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# Bank clock pins
# The tree builder puts macro clock pins on a tree of their own, which clocks
# the banks well ahead of the registers around them. The bank clock pins are
# taken off the clock net here and joined to a leaf of the register tree once
# it is built (clock_repair.tcl).
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::bank_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if { [llength $::bank_clock_pins] != 4 } {
  error "expected 4 bank clock pins, found [llength $::bank_clock_pins]"
}
puts "Clock tree: [llength $::bank_clock_pins] bank clock pins held off the tree"
