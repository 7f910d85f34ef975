# -----------------------------------------------------------------------------
# wme_lane.toml
# Sign-off configuration of the lane partition
# -----------------------------------------------------------------------------
include = "signoff/wme_lane.limits.toml"
design  = "designs/wme_lane.json"

[vars]
results = "build/wme_lane/results/asap7/wme_lane/base_eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/wme_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wme_lane_shift.sdc"]

# =============================================================================
# Partition budgets
# =============================================================================
# Every lane port is registered at the boundary. The top takes 650 ps of each
# flop-to-flop path across it, in both directions, and its channel repeaters
# and registers present the driver and load below.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram_256x64"

# The lane is tested where it stands in the top, whose bench also needs these
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "wme_pll"
model = ["views/wme_pll_model.sv"]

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
what   = "unread_input"
names  = ["uop_word[54]", "uop_word[55]", "uop_word[56]", "uop_word[57]", "uop_word[58]", "uop_word[59]"]
reason = "CTX, BLK, LAST and CONSUME act in the sequencer and the carry network; the lane receives the whole operation list entry and ignores them"
