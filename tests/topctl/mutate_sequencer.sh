#!/bin/sh
# -----------------------------------------------------------------------------
# mutate_sequencer.sh
# Runs the sequencer bench on altered copies that it must reject
# -----------------------------------------------------------------------------
cd "$(dirname "$0")/../.."
root=build/topctl/mutants
status=0

mutant() {
  name=$1
  file=$2
  expression=$3
  out=$root/$name
  rm -rf $out
  mkdir -p $out/rtl
  cp rtl/wme_pkg.sv rtl/wme_sequencer_pkg.sv rtl/wme_sram_256x64.sv \
     rtl/wme_sequencer_fetch.sv rtl/wme_sequencer_scoreboard.sv rtl/wme_sequencer.sv $out/rtl/
  sed -i "$expression" $out/rtl/$file
  if cmp -s rtl/$file $out/rtl/$file; then
    echo "MUTANT $name NOT APPLIED"
    status=1
    return
  fi
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sequencer -Mdir $out/obj \
    $out/rtl/wme_pkg.sv $out/rtl/wme_sequencer_pkg.sv $out/rtl/wme_sram_256x64.sv \
    $out/rtl/wme_sequencer_fetch.sv $out/rtl/wme_sequencer_scoreboard.sv $out/rtl/wme_sequencer.sv \
    tests/topctl/fakeram_256x64_model.v tests/topctl/tb_sequencer.sv > $out/build.log 2>&1
  if [ ! -x $out/obj/Vtb_sequencer ]; then
    echo "MUTANT $name NOT BUILT"
    status=1
    return
  fi
  $out/obj/Vtb_sequencer > $out/run.log 2>&1
  if grep -q "SUMMARY errors=0" $out/run.log; then
    echo "MUTANT $name SURVIVED"
    status=1
  else
    echo "MUTANT $name KILLED by $(grep -c '^TEST .* FAIL' $out/run.log) tests"
  fi
}

mutant raw         wme_sequencer_scoreboard.sv 's/pending_a = pending_a || /pending_a = /'
mutant waw         wme_sequencer_scoreboard.sv 's/pending_dest = pending_dest || /pending_dest = /'
mutant reserve     wme_sequencer_scoreboard.sv 's/(pipe_valid\[5\] || pending_dest)/pending_dest/'
mutant bank        wme_sequencer_scoreboard.sv 's/&& !(candidate\[c\].reads_bank && pending_bank)//'
mutant credits     wme_sequencer.sv            "s/(credits != '0)/1'b1/"
mutant squash      wme_sequencer.sv            's/: !slot_valid\[head.block_slot\]/: 1'"'"'b0/'
mutant early_read  wme_sequencer_scoreboard.sv 's/read_bank <= advance ? next.bank : head.bank/read_bank <= head.bank/'
mutant index       wme_sequencer.sv            's/next_index = block_last ? 8.d0 : block_index_after/next_index = block_index_after/'
mutant opcode      wme_sequencer.sv            's/head.word\[OPCODE_LSB +: 4\]/head.word[OPCODE_LSB - 1 +: 4]/'
mutant fields      wme_sequencer.sv            's/uop_fields  <= head.word\[55:0\]/uop_fields  <= head.word[56:1]/'
mutant field_bit   wme_sequencer.sv            's/uop_fields  <= head.word\[55:0\]/uop_fields  <= head.word[55:0] ^ (56'"'"'d1 << 40)/'
mutant ctx         wme_sequencer.sv            's/uop_fields  <= head.word\[55:0\]/uop_fields  <= {2'"'"'b00, head.word[53:0]}/'
exit $status
