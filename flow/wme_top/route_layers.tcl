# -----------------------------------------------------------------------------
# route_layers.tcl
# Global routing layers and capacities of wme_top
# -----------------------------------------------------------------------------
# Read by the routing stage (global_route.tcl) and, ahead of each incremental
# global route, by the ECO rounds, since the routed database keeps only the
# layer range of its last stage, the detailed router's M2 to M7.

# Layer range
# The global router blocks the top routing layer over a macro whose
# obstructions reach the layer below it. With M7 on top, the lanes' M6
# obstruction closes M7 over all four lanes. M8 is therefore named as the top
# layer here with no capacity, so that M7 stays open and no signal uses M8.
# detail_route.tcl sets M7 again for detailed routing.
set_routing_layers -signal M2-M8 -clock M2-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# West-east layers
# M6 carries the long west-east nets through the channel and over the lanes'
# corridors, where it has no cell pins and few vias, and M4 has no cell pins
# either. Their derates are lower than those of the pin layers. On the same
# placed top, a 30 um corridor with 0.25 on every layer left 2,974 overflow,
# and a 36 um corridor with M6 at 0.10 and M4 at 0.15 left 639, almost all
# around the west lanes' carry pins.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M4 0.15
