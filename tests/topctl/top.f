rtl/wme_pkg.sv
rtl/wme_sequencer_pkg.sv
rtl/wme_sram_256x64.sv
rtl/wme_sram_256x128.sv
rtl/wme_sequencer_fetch.sv
rtl/wme_sequencer_scoreboard.sv
rtl/wme_sequencer.sv
rtl/wme_axi_slave.sv
rtl/wme_core_regs.sv
rtl/wme_sync.sv
rtl/wme_reset_sync.sv
rtl/wme_clock_gate.sv
rtl/wme_clock_mux.sv
rtl/wme_clock_reset.sv
rtl/wme_top.sv
