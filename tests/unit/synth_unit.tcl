# -----------------------------------------------------------------------------
# synth_unit.tcl
# Standalone ASAP7 synthesis of one arithmetic unit
# -----------------------------------------------------------------------------
yosys -import

set top     $::env(UNIT_TOP)
set sources $::env(UNIT_SOURCES)
set out     $::env(UNIT_OUT)
set liberty    $::env(UNIT_LIBERTY)
set sequential $::env(UNIT_SEQUENTIAL)

set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use_args -dont_use $pattern
}

read_slang {*}$sources --top $top
hierarchy -check -top $top
# The seed tables must not absorb the harness operand register as a read
# port register, which would move the table lookup ahead of the register.
synth -top $top -flatten -nordff
opt_clean -purge

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

dfflibmap -liberty $sequential {*}$dont_use_args -dont_use DFFHQx4*
opt
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1066 -constr $out/abc.constr -liberty $liberty {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
yosys rename -wire t:DFF*

tee -o $out/stat.txt stat -liberty $liberty -liberty $sequential
write_verilog -noattr -noexpr $out/netlist.v
