# -----------------------------------------------------------------------------
# sta_unit.tcl
# Longest paths of one synthesized unit at SS
# -----------------------------------------------------------------------------
set unit    $::env(UNIT)
set out     $::env(OUT)
set lib_dir $::env(LIB_DIR)

foreach lib [glob $lib_dir/*.lib] {
  read_liberty $lib
}
read_verilog $out/$unit.v
link_design $unit

# Clock and ports
create_clock -name clk -period 1066.7 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0.0 -clock clk $data_inputs
set_output_delay 0.0 -clock clk [all_outputs]
set_load 4.0 [all_outputs]

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full -digits 3 -fields {fanout} > $out/register_paths.txt
report_checks -path_delay max -from $data_inputs -format full -digits 3 > $out/input_paths.txt
report_checks -path_delay max -to [all_outputs] -format full -digits 3 > $out/output_paths.txt
report_tns > $out/tns.txt
report_wns >> $out/tns.txt
