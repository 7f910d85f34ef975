#!/bin/sh
# -----------------------------------------------------------------------------
# timing_sequencer.sh
# Slow-corner timing estimate of the sequencer alone
# -----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../.."
out=build/topctl/timing_sequencer
lib=build/topctl/synth/lib
mkdir -p $out
test -f $lib/SEQ.lib
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 1.0\n' > $out/abc.constr
cat > $out/synth.ys <<SCRIPT
read_liberty -lib $lib/AO.lib
read_liberty -lib $lib/OA.lib
read_liberty -lib $lib/SIMPLE.lib
read_liberty -lib $lib/INVBUF.lib
read_liberty -lib $lib/SEQ.lib
read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_slang --top wme_sequencer rtl/wme_pkg.sv rtl/wme_sequencer_pkg.sv rtl/wme_sram_256x64.sv rtl/wme_sequencer_fetch.sv rtl/wme_sequencer_scoreboard.sv rtl/wme_sequencer.sv
synth -top wme_sequencer -flatten
dfflibmap -liberty $lib/SEQ.lib
abc -D 1000 -constr $out/abc.constr -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/SIMPLE.lib -liberty $lib/INVBUF.lib
opt_clean
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
write_verilog -noattr $out/wme_sequencer.v
SCRIPT
yosys -q -l $out/yosys.log -s $out/synth.ys
cat > $out/sta.tcl <<SCRIPT
foreach file [list AO OA SIMPLE INVBUF SEQ] { read_liberty $lib/\$file.lib }
read_liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_verilog $out/wme_sequencer.v
link_design wme_sequencer
create_clock -name clk -period 1066.7 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 80 -clock clk \$inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 2.0 [all_outputs]
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
report_wns
report_tns
SCRIPT
sta -no_splash -exit $out/sta.tcl > $out/sta.log 2>&1
grep -E "slack|wns|tns|Startpoint|Endpoint" $out/sta.log
