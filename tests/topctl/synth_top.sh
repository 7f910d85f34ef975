#!/bin/sh
# -----------------------------------------------------------------------------
# synth_top.sh
# Cell count of the top level with the lanes as black boxes
# -----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../.."
out=build/topctl/synth
mkdir -p $out/lib
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
for name in AO OA SIMPLE INVBUF; do
  gunzip -c $kit/asap7sc7p5t_${name}_RVT_SS_nldm_*.lib.gz > $out/lib/$name.lib
done
cp $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $out/lib/SEQ.lib
# The lane is read as a black box made from its own port list
{ echo '(* blackbox *)'; awk '/^module wme_lane/,/^\);/' rtl/wme_lane.sv; echo 'endmodule'; } > $out/wme_lane_blackbox.sv
# The lock_ok property is left out, because read_slang rejects its SVA form
cat > $out/synth.ys <<SCRIPT
read_liberty -lib $out/lib/AO.lib
read_liberty -lib $out/lib/OA.lib
read_liberty -lib $out/lib/SIMPLE.lib
read_liberty -lib $out/lib/INVBUF.lib
read_liberty -lib $out/lib/SEQ.lib
read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib
read_liberty -lib views/wme_pll_ss.lib
read_slang --keep-hierarchy -D NO_CONCURRENT_ASSERTIONS --top wme_top $(tr '\n' ' ' < tests/topctl/top.f) rtl/wme_aligner.sv rtl/wme_aligner_queue.sv rtl/wme_egress.sv rtl/wme_carry_network.sv rtl/wme_carry_column.sv $out/wme_lane_blackbox.sv
hierarchy -top wme_top
synth -top wme_top
dfflibmap -liberty $out/lib/SEQ.lib
abc -D 1067 -liberty $out/lib/AO.lib -liberty $out/lib/OA.lib -liberty $out/lib/SIMPLE.lib -liberty $out/lib/INVBUF.lib
opt_clean
tee -o $out/stat_top.txt stat -liberty $out/lib/AO.lib -liberty $out/lib/OA.lib -liberty $out/lib/SIMPLE.lib -liberty $out/lib/INVBUF.lib -liberty $out/lib/SEQ.lib
SCRIPT
yosys -q -l $out/yosys.log -s $out/synth.ys
