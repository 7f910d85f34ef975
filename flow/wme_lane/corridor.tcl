# -----------------------------------------------------------------------------
# corridor.tcl
# M6 corridor for top routing over the lane
# -----------------------------------------------------------------------------
# The lane keeps its signal wires off M6 along its pin edge, where the top
# routes west-east over the lane. The M6 supply straps stay, since they are
# the lane's supply pins.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set height [expr { round($::env(LANE_CORRIDOR_UM) * [$block getDbUnitsPerMicron]) }]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMin] + $height }]
puts "Corridor: M6 kept free of lane signals up to $::env(LANE_CORRIDOR_UM) um from the pin edge"
