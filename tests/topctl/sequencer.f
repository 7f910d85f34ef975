rtl/wme_pkg.sv
rtl/wme_sequencer_pkg.sv
rtl/wme_sram_256x64.sv
rtl/wme_sequencer_fetch.sv
rtl/wme_sequencer_scoreboard.sv
rtl/wme_sequencer.sv
