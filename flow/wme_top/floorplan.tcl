# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, strips, lane cluster and pins of wme_top
# -----------------------------------------------------------------------------
source $::env(FLOW_LIB)/floorplan.tcl

# Scan flip-flops
source $::env(FLOW_LIB)/scan_swap.tcl

# Macros by master
proc macros_of { master_name } {
  set found [lmap cell [get_cells -filter "ref_name == $master_name"] { sta::sta_to_db_inst $cell }]
  return [lsort -command { apply {{a b} { string compare -nocase [$a getName] [$b getName] }} } $found]
}
set lanes    [macros_of wme_lane]
set pll      [lindex [macros_of wme_pll] 0]
set aligners [macros_of fakeram_256x128]
set oplist   [lindex [macros_of fakeram_256x64] 0]
if { [llength $lanes] != 4 || $pll == "" || [llength $aligners] != 2 || $oplist == "" } {
  error "top macros: [llength $lanes] lanes, [llength $aligners] aligner SRAMs"
}

proc width_of  { inst } { return [microns [[$inst getMaster] getWidth]] }
proc height_of { inst } { return [microns [[$inst getMaster] getHeight]] }
proc snap { value grid } { return [expr { $grid * round($value / $grid) }] }
proc snap_down { value grid } { return [expr { $grid * floor($value / $grid + 1e-9) }] }

# --- Dimensions ----------------------------------------------------------------
# Lane origins sit on 0.432 um, a multiple of both the site width and the M5
# pitch, so that the lane pins land on top-level M5 tracks. The PLL pins land
# on M5 tracks with the PLL origin on the 0.048 um pitch.
set margin          1.08
set halo            $::env(MACRO_HALO)
set pll_halo        $::env(PLL_HALO)
set lane_grid       0.432
set central_channel 11.88
set middle_channel  4.32
set ingress_column  6.48
set cluster_gap     $halo
set east_minimum    4.32

set lane_width    [width_of [lindex $lanes 0]]
set lane_height   [height_of [lindex $lanes 0]]
set aligner_width [width_of [lindex $aligners 0]]
set core_height   [expr { 2 * $lane_height + $central_channel }]

# West strip
# The PLL stands in the south-west corner, and aligner SRAM a above it with
# its pins facing east. East of the PLL's halo, the operation-list SRAM stands
# against the south edge and aligner SRAM b against the north edge, both with
# their pins facing west. The three SRAMs' pins face one column between them,
# which holds the aligner, the sequencer and the AXI4-Lite registers, and the
# ingress registers lie along the west edge. No SRAM is turned, since an SRAM
# pin on a horizontal edge has no access point.
#
# Halos keep cells out, so two macros' halos may overlap: the column east of
# the PLL starts where the PLL's halo ends, and the lanes stand one SRAM halo
# east of the column. The west strip then fits the 40 um wide PLL within the
# die area limit (Requirements, Targets; the limit of the top's sign-off).
set x_pll       [expr { 0.048 * ceil($margin / 0.048) }]
set x_aligner_a [snap [expr { $margin + $ingress_column }] 0.054]
set x_column_b  [expr { 0.054 * ceil(($x_pll + [width_of $pll] + $pll_halo) / 0.054) }]
set strip_east  [expr { $x_column_b + max($aligner_width, [width_of $oplist]) }]
set x_cluster   [expr { $lane_grid * ceil(($strip_east + $cluster_gap) / $lane_grid) }]
set x_east_lanes [expr { $lane_grid * ceil(($x_cluster + $lane_width + $middle_channel) / $lane_grid) }]
set cluster_east [expr { $x_east_lanes + $lane_width }]

# --- Outline -------------------------------------------------------------------
# The east strip takes whatever width brings the cells to the target
# utilization. A first outline without it gives the free area of the rest.
# The strip loses the east lanes' halo to the cells.
proc draw_outline { core_width core_height margin } {
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]] \
    -core_area [list $margin $margin [expr { $core_width + $margin }] [expr { $core_height + $margin }]]
  source $::env(MAKE_TRACKS)
}
draw_outline [expr { $cluster_east - $margin }] $core_height $margin

# --- Macros --------------------------------------------------------------------
# Lanes numbered by column. The south row is mirrored, so that every lane's
# pins face the central channel.
set y_south_lanes $margin
set y_north_lanes [expr { $margin + $lane_height + $central_channel }]
foreach lane $lanes x [list $x_cluster $x_cluster $x_east_lanes $x_east_lanes] \
                    y [list $y_north_lanes $y_south_lanes $y_north_lanes $y_south_lanes] \
                    orient {R0 MX R0 MX} {
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orient -exact
}

# PLL in the south-west corner against the south edge, its reference pin
# close to the pll_ref_clk pin
place_macro -macro_name [$pll getName] -location [list $x_pll $margin] -orientation R0 -exact

# PLL keep-out
# Its top edge is rounded up to a row boundary
set block [ord::get_db_block]
set pll_box [$pll getBBox]
set core_bottom [microns [[$block getCoreArea] yMin]]
set halo_top [expr { $core_bottom + 0.27 * ceil(([microns [$pll_box yMax]] + $pll_halo - $core_bottom) / 0.27)
                     - [microns [$pll_box yMax]] }]

# Aligner SRAM a above the PLL halo. Its own halo starts where the PLL halo
# ends, which leaves no sliver of rows between the two.
set y_aligner_a [expr { 0.048 * ceil(([microns [$pll_box yMax]] + $halo_top + $halo) / 0.048) }]
place_macro -macro_name [[lindex $aligners 0] getName] -location [list $x_aligner_a $y_aligner_a] \
  -orientation MY

# Operation list against the south edge and aligner SRAM b against the north
# edge. The pocket between them takes the south pins' nets, which cross the
# operation list on M5.
#
# Aligner SRAM b is taller than a lane, so it closes the central channel's
# west end, and every net from the west strip to the channel turns round its
# south-east corner. With SRAM b in the operation list's column, 2.16 um from
# the lanes, detailed routing left 406 of its 490 violations in one 10 um
# window at that corner, and with 4.34 um there global routing overflowed
# around it. SRAM b stands west of the column, with a street of at least
# 6.48 um between it and the lanes; the column between the aligner SRAMs
# narrows by as much, and the outline does not change.
set street 6.48
set x_aligner_b [snap_down [expr { $x_cluster - $street - [width_of [lindex $aligners 1]] }] 0.054]
set y_aligner_b [snap_down [expr { $margin + $core_height - [height_of [lindex $aligners 1]] }] 0.048]
place_macro -macro_name [$oplist getName] -location [list $x_column_b $margin] -orientation R0
place_macro -macro_name [[lindex $aligners 1] getName] \
  -location [list $x_aligner_b $y_aligner_b] -orientation R0

# --- East strip ----------------------------------------------------------------
set halos [dict create default $halo wme_pll $pll_halo]
set cell_area [standard_cell_area]
set free_without_east [free_core_area $halos]
set east_width [expr { ($cell_area / $::env(TARGET_UTILIZATION) - $free_without_east) / $core_height + $halo }]
# The strip is never narrower than the egress pins' column. At that width the
# top starts a little under its target, which the floorplan check holds to 1%.
if { $east_width < $east_minimum } {
  puts [format "Floorplan: east strip %.2f um widened to %.2f um" $east_width $east_minimum]
  set east_width $east_minimum
}
set core_width [snap [expr { $cluster_east - $margin + $east_width }] 0.054]
draw_outline $core_width $core_height $margin

# --- PLL keep-out --------------------------------------------------------------
# No cell within the halo, and no top routing on M1 to M5 over the macro. The
# rows that reach into the halo are cut back to its east edge, so that no cell
# and no tap cell can be legalized there, and a placement blockage keeps the
# global placer out of it.
set keep_out_east [expr { [$pll_box xMax] + [dbu $pll_halo] }]
set keep_out_top  [expr { [$pll_box yMax] + [dbu $halo_top] }]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keep_out_top || [$box xMin] >= $keep_out_east } {
    continue
  }
  lassign [$row getOrigin] x y
  set site_width [$site getWidth]
  set skipped [expr { ($keep_out_east - $x + $site_width - 1) / $site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr { [$row getSiteCount] - $skipped }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site [expr { $x + $skipped * $site_width }] $y \
      $orient HORIZONTAL $sites $site_width
  }
}
odb::dbBlockage_create $block [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  $keep_out_east $keep_out_top
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]
}

# --- Pins ----------------------------------------------------------------------
# Ingress on the west edge above the PLL, egress on the east edge, and the
# rest on the south edge where the top has cells: east of the PLL halo in the
# west strip, and the scan ports under the middle channel.
set die [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set west_start [expr { ([microns [$pll_box yMax]] + $pll_halo + $halo) / $die_height }]
place_pin_group {in_*} west $west_start 0.99 $::env(PIN_LAYER_HORIZONTAL)
place_pin_group {out_*} east 0.01 0.99 $::env(PIN_LAYER_HORIZONTAL)

set south_start [expr { ([microns [$pll_box xMax]] + $pll_halo) / $die_width }]
set south_end   [expr { ($x_cluster - $halo) / $die_width }]
set south_split [expr { $south_start + 0.3 * ($south_end - $south_start) }]
place_pin_group {pll_* rst_n axi_rst_n clk_out aclk_out test_mode scan_clk scan_enable} \
  south $south_start $south_split $::env(PIN_LAYER_VERTICAL)
place_pin_group {s_axi_*} south $south_split $south_end $::env(PIN_LAYER_VERTICAL)
place_pin_group {scan_in* scan_out*} south \
  [expr { ($x_cluster + $lane_width) / $die_width }] [expr { $x_east_lanes / $die_width }] \
  $::env(PIN_LAYER_VERTICAL)

# --- Figures -------------------------------------------------------------------
set utilization [expr { $cell_area / [free_core_area $halos] }]
lassign [cluster_channel] channel cuts
set tracks [channel_tracks $central_channel 0.25]

# Cells are not placed yet, so each unit stands where the floorplan puts it:
# the west-strip units at the strip's centre, the egress in the east strip
# and each carry column between its two lanes' carry pins.
set west_home [expr { ($margin + $x_cluster) / 2 }]
set east_home [expr { ($cluster_east + $core_width + $margin) / 2 }]
set homes [dict create \
  u_aligner                $west_home \
  u_sequencer              $west_home \
  u_core_regs              $west_home \
  u_axi_slave              $west_home \
  u_clock_reset            $west_home \
  u_egress                 $east_home \
  u_carry_network.u_west.  [expr { $x_cluster + 0.67 * $lane_width }] \
  u_carry_network.u_east.  [expr { $x_east_lanes + 0.67 * $lane_width }]]

set report [open $::env(REPORTS_DIR)/2_floorplan_figures.rpt w]
puts $report [format "cell_area_um2         %.1f" $cell_area]
puts $report [format "core_um               %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um                %.3f x %.3f" $die_width $die_height]
puts $report [format "aspect                %.2f" [expr { $die_width / $die_height }]]
puts $report [format "starting_utilization  %.3f" $utilization]
puts $report [format "west_strip_um         %.2f" [expr { $x_cluster - $margin }]]
puts $report [format "east_strip_um         %.2f" [expr { $core_width + $margin - $cluster_east }]]
puts $report [format "central_channel_um    %.2f" $central_channel]
puts $report [format "middle_channel_um     %.2f" [expr { $x_east_lanes - $x_cluster - $lane_width }]]
puts $report "channel_tracks        $tracks"
puts $report "cut_x_um  estimated_nets"
# Cells that synthesis named after no unit are left out of the estimate
foreach cut $cuts count [channel_cut_counts $channel $cuts $homes] {
  puts $report [format "%8.2f  %d" $cut $count]
}
close $report
puts [format "Top floorplan: utilization %.3f, die %.2f x %.2f um" $utilization $die_width $die_height]
