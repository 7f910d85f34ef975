`verilator_config
// Kit cell models, SRAM models and the PLL view are behavioral, not RTL
lint_off -file "*/asap7sc7p5t_*"
lint_off -file "*/fakeram_*"
lint_off -file "*wme_pll_model.sv"
lint_off -rule ZERODLY -file "*wme_pll_model.sv"
lint_off -rule UNUSEDPARAM -file "*/wme_pkg.sv"
