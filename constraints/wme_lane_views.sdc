# -----------------------------------------------------------------------------
# wme_lane_views.sdc
# Lane constraints for writing its timing views
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk -period 1066.7 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================
# The views serve the functional mode
set_case_analysis 0 [get_ports scan_enable]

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
# The clock port has no driving cell here. The model would otherwise carry
# the driver's delay in every arc, while the top drives the pin from its own
# clock tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 650 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
