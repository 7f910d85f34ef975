# -----------------------------------------------------------------------------
# synth_unit.tcl
# Quick ASAP7 synthesis of one datapath unit
# -----------------------------------------------------------------------------
yosys -import

set unit    $::env(UNIT)
set out     $::env(OUT)
set lib_dir $::env(LIB_DIR)
set rtl     [file normalize [file dirname [info script]]/../../rtl]

set cell_libs [glob $lib_dir/asap7sc7p5t_*.lib]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/fakeram_256x128.lib

read_slang -top $unit \
  $rtl/wme_sram_256x128.sv \
  $rtl/wme_aligner_queue.sv \
  $rtl/wme_aligner.sv \
  $rtl/wme_egress.sv \
  $rtl/wme_carry_column.sv \
  $rtl/wme_carry_network.sv

# Keep the prefix adders: no generic ABC pass ahead of the Liberty mapping
synth -top $unit -flatten -noabc -extra-map +/choices/kogge-stone.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The flip-flop library stays out of the ABC library set, where it breaks the
# merged library that ABC reads.
set abc_libs {}
foreach lib [lsearch -all -inline -not $cell_libs *SEQ*] {
  lappend abc_libs -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

set abc_script "+&get -n;&st;&dch;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -D 1066 -constr $out/abc.constr -script $abc_script {*}$abc_libs \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

tee -o $out/stat.txt stat {*}$abc_libs \
  -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  -liberty $lib_dir/fakeram_256x128.lib
write_verilog -noattr $out/$unit.v
