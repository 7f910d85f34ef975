# -----------------------------------------------------------------------------
# wme_top_func.sdc
# Top-level constraints, functional mode
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================
# Core clock
# The 35 ps setup uncertainty includes 15 ps of PLL period jitter.
create_clock -name clk -period 1066.7 [get_pins u_pll/CLK_OUT]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# AXI clock
# The aclk gate passes every other root edge, one half period high.
create_generated_clock -name aclk -source [get_pins u_pll/CLK_OUT] -master_clock clk \
  -edges {1 2 5} [get_pins u_clock_reset.u_aclk_gate.u_icg/GCLK]
set_clock_uncertainty -setup 35 [get_clocks aclk]
set_clock_uncertainty -hold  8  [get_clocks aclk]

# PLL reference
create_clock -name ref_clk -period 6400 [get_ports pll_ref_clk]
set_clock_uncertainty -setup 35 [get_clocks ref_clk]
set_clock_uncertainty -hold  8  [get_clocks ref_clk]

# Forwarded clocks
# The neighbors are clocked from these ports, so each is a clock source and
# has no output delay. Their arrival against the port registers is a figure
# of the built tree.
create_generated_clock -name clk_out -source [get_pins u_pll/CLK_OUT] -master_clock clk \
  -divide_by 1 [get_ports clk_out]
create_generated_clock -name aclk_out -source [get_pins u_clock_reset.u_aclk_gate.u_icg/GCLK] \
  -master_clock aclk -divide_by 1 [get_ports aclk_out]

# =============================================================================
# Mode
# =============================================================================
# Test mode low selects the PLL clock at the test multiplexer, leaves both
# root gates to their enables and keeps the lock term in the resets
set_case_analysis 0 [get_ports test_mode]

# Scan enable low selects the functional data input of every scan flip-flop
set_case_analysis 0 [get_ports scan_enable]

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
# Ingress interface
# =============================================================================
set core_clock [at_mean_arrival clk]

set ingress_inputs [get_ports {in_valid in_data[*] in_last}]
set_input_delay  {*}$core_clock -max 427 $ingress_inputs
set_input_delay  {*}$core_clock -min 0   $ingress_inputs
set_output_delay {*}$core_clock -max 427 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0   [get_ports in_ready]

# =============================================================================
# Egress interface
# =============================================================================
set egress_outputs [get_ports {out_valid out_data[*] out_last out_tag[*]}]
set_input_delay  {*}$core_clock -max 533 [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports out_ready]
set_output_delay {*}$core_clock -max 533 $egress_outputs
set_output_delay {*}$core_clock -min 0   $egress_outputs

# =============================================================================
# AXI4-Lite interface
# =============================================================================
set axi_clock [at_mean_arrival aclk]

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_clock -max 960 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 960 $axi_outputs
set_output_delay {*}$axi_clock -min 0   $axi_outputs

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

# =============================================================================
# Handshake outputs
# =============================================================================
# The lock term of the handshake outputs rises at root edge 7 after lock and
# otherwise falls only with LOCK. At that edge the egress and the AXI4-Lite
# handshake registers are still held low by the resets of root edges 4 to 6,
# and the next aclk edge is root edge 8, so its rise never reaches out_valid
# or an AXI4-Lite output. in_ready can rise at root edge 7 and stays timed.
# The assertion lock_ok_rise_quiet in wme_top checks this in every testbench run.
set handshake_open [get_cells {u_clock_reset.u_lock_sync.stages?6?*}]
set closed_outputs [get_ports {out_valid s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_false_path -from $handshake_open -to $closed_outputs

# =============================================================================
# Resets
# =============================================================================
# rst_n and axi_rst_n are asynchronous and enter two-stage synchronizers in
# their own domains. Each takes its domain's clock as a launch reference, its
# wire is bounded to one core clock period, and hold is not checked.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports axi_rst_n]
set_max_delay 1066.7 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# =============================================================================
# Test ports
# =============================================================================
# The tester is idle in this mode, so the chain ends are given nearly the
# whole core clock cycle, with 100 ps outside.
set scan_inputs  [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$core_clock -max 100 $scan_inputs
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_output_delay {*}$core_clock -max 100 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs
