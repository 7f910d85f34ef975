# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of wme_top
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# --- Supply nets ---------------------------------------------------------------
add_global_connection -net VDD    -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {^u_pll$} -pin_pattern {^VSSPLL$} -ground
global_connect

# PLL supply region
# The PLL rail is a domain of its own over the macro, so that the core grid
# stops at its edge and the two rails never meet.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_region [odb::dbRegion_create $block pll_supply]
odb::dbBox_create $pll_region [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PLL -region pll_supply -power VDDPLL -ground VSSPLL

# --- Core grid -----------------------------------------------------------------
# Rails and M5/M6 straps serve the top's own cells in the strips and
# channels. M7 covers the die and meets the lane pins on M6. M8 and M9 carry
# the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.8   -pitch 17.5 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.8   -pitch 17.5 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# --- Macros --------------------------------------------------------------------
# Lane supply pins are M6 straps, reached from the M7 straps above them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells wme_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAM rails are M4, reached from the M5 straps over the SRAMs
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -cells {fakeram_256x64 fakeram_256x128} \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid srams -layers {M4 M5}

# --- PLL grid ------------------------------------------------------------------
define_pdn_grid -name pll -voltage_domains PLL
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid pll -layer M8 -width 1.6   -spacing 0.8   -pitch 17.5 -offset 2.0
add_pdn_stripe -grid pll -layer M9 -width 1.6   -spacing 0.8   -pitch 17.5 -offset 2.0

# The PLL's own M6 pins meet the M7 straps of its grid
define_pdn_grid -name pll_pins -voltage_domains PLL -macro -cells wme_pll
add_pdn_connect -grid pll_pins -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
