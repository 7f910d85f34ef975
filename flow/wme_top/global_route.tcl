# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing layers of wme_top
# -----------------------------------------------------------------------------

# Layer range
# The global router blocks the top routing layer over a macro whose
# obstructions reach the layer below it. With M7 on top, the lanes' M6
# obstruction closes M7 over all four lanes. M8 is therefore named as the top
# layer here with no capacity, so that M7 stays open and no signal uses M8.
# detail_route.tcl sets M7 again for detailed routing.
set_routing_layers -signal M2-M8 -clock M2-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# Clock spacing rules
# The central channel has no room for the double spacing of the tree's root
# nets. Under overflow the router drops the rule from a few nets at a time
# and starts its iterations again each time. A run with the rules kept had
# not ended after three restarts and 13 minutes, so the rules are taken off
# before routing.
set spaced_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr spaced_nets
  }
}
puts "Global route: spacing rule taken off $spaced_nets clock nets"
