# -----------------------------------------------------------------------------
# wme_lane_shift.sdc
# Lane partition constraints, scan shift mode
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================
# The top puts scan_clk on the lane clock pin in test mode
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# =============================================================================
# Mode
# =============================================================================
# Scan enable high selects the scan input of every scan flip-flop
set_case_analysis 1 [get_ports scan_enable]

# =============================================================================
# Variation
# =============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bank SRAM has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# =============================================================================
# Partition boundary
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Shift keeps the functional split of 650 ps to the top, so that scan paths
# across the boundary see the same hold assumption of zero outside delay.
set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 650 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
