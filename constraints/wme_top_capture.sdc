# -----------------------------------------------------------------------------
# wme_top_capture.sdc
# Top-level constraints, scan capture mode
# -----------------------------------------------------------------------------

# =============================================================================
# Mode
# =============================================================================
# Test mode high selects scan_clk at both test multiplexers, forces the root
# clock gate on and takes the resets from their pins
set_case_analysis 1 [get_ports test_mode]

# Scan enable low captures the functional data inputs. scan_clk then clocks
# the clk and aclk trees without the divider, so the hold checks between
# them differ from the functional mode.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] wme_top_test.sdc]
