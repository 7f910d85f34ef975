# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis with clock gates inferred from enables
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Scan exclusions
# The front end names every module after its instance path, so the paths of
# the synchronizer wrappers are known here and lost after flattening. The scan
# swap reads them back and leaves the flip-flops under them alone.
set module_file $::env(RESULTS_DIR)/1_2_modules.txt
tee -q -o $module_file select -list-mod =*
set module_list [open $module_file r]
set exclude_file [open $::env(RESULTS_DIR)/1_2_scan_exclude.txt w]
set pattern [format {^wme_[a-z_]*sync[^$]*\$%s\.(.+)$} $::env(DESIGN_NAME)]
foreach module [split [read $module_list] "\n"] {
  if { [regexp $pattern $module -> path] } {
    puts $exclude_file $path
  }
}
close $module_list
close $exclude_file

# Coarse synthesis, flat
# -nordff keeps the operand registers in front of the reciprocal seed table.
# Merged into the table as a read port, they moved the lookup into the
# forwarding cycle and cost 170 ps at placement.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -nordff \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Clock gates
# Registers that share an enable get one gate, and the enable multiplexers
# go away. The gate's test enable is tied low here and joined to scan_enable
# by the scan swap.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Technology mapping
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
set abc_dont_use {}
foreach cell [env_var_or_empty ABC_DONT_USE] {
  lappend abc_dont_use -dont_use $cell
}
abc {*}$abc_args {*}$abc_dont_use
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Black boxes
# The netlist reader takes no parameters, so the black-box instances lose
# their overrides. A hardened block is built with its own values.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach parameter [env_var_or_empty SYNTH_BLACKBOX_PARAMETERS] {
    setparam -unset $parameter t:$module
  }
}

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
