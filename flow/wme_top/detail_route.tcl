# -----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing layers of wme_top
# -----------------------------------------------------------------------------

# Signals route on M2 to M7, as in the floorplan. M8 was named only for the
# global router's capacity (global_route.tcl).
set_routing_layers -signal M2-M7 -clock M2-M7
