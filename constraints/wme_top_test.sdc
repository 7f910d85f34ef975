# -----------------------------------------------------------------------------
# wme_top_test.sdc
# Top-level constraints shared by the scan modes
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================
# Scan clock
# With test_mode high the test multiplexer puts scan_clk on the root, and both
# root gates pass every edge to the clk and aclk trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# PLL reference
# The PLL is held in reset during test, but its reference pin stays a clock pin.
create_clock -name ref_clk -period 6400 [get_ports pll_ref_clk]
set_clock_uncertainty -setup 35 [get_clocks ref_clk]
set_clock_uncertainty -hold  8  [get_clocks ref_clk]

# Forwarded clocks
create_generated_clock -name clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_out]
create_generated_clock -name aclk_out -source [get_ports scan_clk] -divide_by 1 [get_ports aclk_out]

# =============================================================================
# Variation
# =============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they are derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# =============================================================================
# Electrical
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {clk_out aclk_out}]

# =============================================================================
# Tester interface
# =============================================================================
# Every data pin, the scan chains, the functional ports and the resets, is
# driven and strobed by the tester on scan_clk. In test mode the resets
# bypass their synchronizers, so rst_n and axi_rst_n are synchronous here.
set scan_clock [at_mean_arrival scan_clk]

set tester_inputs [get_ports {in_valid in_data[*] in_last out_ready s_axi_* scan_in[*] rst_n axi_rst_n}]
set tester_inputs [get_ports -filter "direction == input" $tester_inputs]
set tester_outputs [get_ports {in_ready out_valid out_data[*] out_last out_tag[*] s_axi_* scan_out[*]}]
set tester_outputs [get_ports -filter "direction == output" $tester_outputs]
set_input_delay  {*}$scan_clock -max 3000 $tester_inputs
set_input_delay  {*}$scan_clock -min 0    $tester_inputs
set_output_delay {*}$scan_clock -max 3000 $tester_outputs
set_output_delay {*}$scan_clock -min 0    $tester_outputs

# =============================================================================
# PLL interface
# =============================================================================
# DIV, ENABLE and RESET are written only while the PLL is held in reset. The
# macro pins have no timing check, so the paths end there without a -to.
# They take ref_clk as a launch reference, their wires are bounded to one
# core clock period, and hold is not checked.
set pll_controls [get_ports {pll_reset pll_enable pll_div[*]}]
set_input_delay 0 -clock ref_clk $pll_controls
set_max_delay 1066.7 -ignore_clock_latency -from $pll_controls
set_false_path -hold -from $pll_controls

# LOCK is asynchronous to every clock and has no timing arc. Its paths to
# the clear pins of the lock synchronizer and to pll_lock are bounded to one
# core clock period, and removal and hold are not checked. The timer warns
# that LOCK is no valid start point, yet starts these paths there only
# because of the -from.
set lock_flag [get_pins u_pll/LOCK]
set_max_delay 1066.7 -ignore_clock_latency -from $lock_flag
set_false_path -hold -from $lock_flag
