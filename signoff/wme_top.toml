# -----------------------------------------------------------------------------
# wme_top.toml
# Sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/wme_top.limits.toml"
design  = "design.json"

# The top's layout holds the four lanes flat, about 108,000 cells, so every
# tool gets three times its usual time.
patience = 3

[vars]
results      = "build/wme_top/results/asap7/wme_top/base_eco"
lane_results = "build/wme_lane/results/asap7/wme_lane/base_eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/wme_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wme_top_shift.sdc"]

# Scan capture differs from shift in the data paths that scan_clk times
# between the clk and aclk trees. Setup at 10 ns is not at risk there, so the
# mode is timed at the slow and fast corners only.
[[mode]]
name    = "capture"
sdc     = ["constraints/wme_top_capture.sdc"]
corners = ["SS", "FF"]

# =============================================================================
# Clocks
# =============================================================================
# Scan capture runs on scan_clk like shift, and the PLL reference stays a
# clock in both scan modes while the PLL is held in reset.
[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ref_clk"
modes          = ["shift", "capture"]
period_ns      = 6.4
uncertainty_ns = [0.008, 0.035]

# =============================================================================
# Ports
# =============================================================================
# The forwarded clocks drive the clock roots of the neighbors and of the
# AXI4-Lite master, which present twice the load of a data port.
[[timing.port]]
name    = "*clk_out"
load_ff = 20

# The tester is idle in the functional mode, so the chain ends have 100 ps
# outside.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

# In the scan modes the tester drives every data input and strobes every output
# on scan_clk, 3 ns from its edge.
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "wme_pll"
lef   = "views/wme_pll.lef"
lib   = { slow = "views/wme_pll_ss.lib", typical = "views/wme_pll_tt.lib", fast = "views/wme_pll_ff.lib" }
model = ["views/wme_pll_model.sv"]

[[macro]]
name = "wme_lane"
lef  = "$lane_results/wme_lane.lef"
gds  = "$lane_results/6_final.gds"
lib  = { slow = "$lane_results/wme_lane_slow.lib", typical = "$lane_results/wme_lane_typ.lib", fast = "$lane_results/wme_lane_fast.lib" }

# =============================================================================
# Test insertion
# =============================================================================
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, so the RTL has the scan ports but no chains"

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY (0) or SLVERR (2) only (interface notes, section 3), so bit 0 of each response is zero by design"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latch where a scan chain passes from clk to aclk and at the end of each chain, open while the launching clock is low"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["u_pll.LOCK"]
reason = "the PLL lock flag clears every stage of the lock synchronizer at once, and its release passes the stages on the root clock"

# In the scan modes the resets bypass their synchronizers and are timed as
# data on scan_clk, so their entries hold in the functional mode only.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "AXI reset pin, two-stage synchronizer on aclk"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_enable"]
reason = "set by the tester before a test and held through it, and fixed by case analysis in every mode"
