# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, bank row and pins of the wme_lane partition
# -----------------------------------------------------------------------------
source $::env(FLOW_LIB)/floorplan.tcl

# Scan flip-flops
source $::env(FLOW_LIB)/scan_swap.tcl

# Banks
set banks [lmap cell [get_cells -filter "ref_name == fakeram_256x64"] { sta::sta_to_db_inst $cell }]
set banks [lsort -command { apply {{a b} { string compare -nocase [$a getName] [$b getName] }} } $banks]
if { [llength $banks] != 4 } {
  error "expected 4 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set halo        $::env(MACRO_HALO)

# Outline
# The core is sized after the scan swap, so that the cells take the target
# utilization of the area beside the banks and their halos. The banks sit
# against the north edge and have a halo on three sides.
set site_width  0.054
set row_height  0.27
set margin      1.08
set cell_area   [standard_cell_area]
set bank_area   [expr { 4 * ($bank_width + 2 * $halo) * ($bank_height + $halo) }]
set core_area   [expr { $cell_area / $::env(TARGET_UTILIZATION) + $bank_area }]
set core_height [expr { $row_height * round(sqrt($core_area / $::env(TARGET_ASPECT)) / $row_height) }]
set core_width  [expr { $site_width * round($core_area / $core_height / $site_width) }]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]] \
  -core_area [list $margin $margin [expr { $core_width + $margin }] [expr { $core_height + $margin }]]
source $::env(MAKE_TRACKS)

# Bank row
# Two face-to-face pairs, centred on the quarter points of the core. The west
# bank of each pair is mirrored, so that both banks' pins face the gap that
# holds the bank registers. The bank origin sits on the 48 nm M4 pitch, which
# puts the bank pins on M4 tracks.
set pair_gap   10.8
set pair_width [expr { 2 * $bank_width + $pair_gap }]
set bank_y     [expr { 0.048 * floor(($margin + $core_height - $bank_height) / 0.048) }]
foreach pair {0 1} centre {0.25 0.75} {
  set pair_x [expr { $margin + $site_width * round(($centre * $core_width - $pair_width / 2) / $site_width) }]
  place_macro -macro_name [[lindex $banks [expr { 2 * $pair }]] getName] \
    -location [list $pair_x $bank_y] -orientation MY
  place_macro -macro_name [[lindex $banks [expr { 2 * $pair + 1 }]] getName] \
    -location [list [expr { $pair_x + $bank_width + $pair_gap }] $bank_y] -orientation R0
}

# Pins
# Every pin is on the south edge, which faces the central channel at the top.
# Samples enter at the west end and results leave at the east end.
set layer $::env(PIN_LAYER)
place_pin_group {sample_*}                                         south 0.02 0.14 $layer
place_pin_group {uop_*}                                            south 0.16 0.44 $layer
place_pin_group {clk rst_n scan_enable scan_in* scan_out* status_sat} south 0.45 0.50 $layer
place_pin_group {carry_*}                                          south 0.51 0.83 $layer
place_pin_group {result_*}                                         south 0.85 0.98 $layer

# Figures
set utilization [expr { $cell_area / [free_core_area [dict create default $halo]] }]
set report [open $::env(REPORTS_DIR)/2_floorplan_figures.rpt w]
puts $report [format "cell_area_um2         %.1f" $cell_area]
puts $report [format "core_um               %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um                %.3f x %.3f" \
  [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]]
puts $report [format "aspect                %.2f" [expr { $core_width / $core_height }]]
puts $report [format "starting_utilization  %.3f" $utilization]
close $report
puts "Lane floorplan: utilization [format %.3f $utilization],\
  core [format %.2f $core_width] x [format %.2f $core_height] um"
