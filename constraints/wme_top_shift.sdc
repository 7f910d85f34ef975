# -----------------------------------------------------------------------------
# wme_top_shift.sdc
# Top-level constraints, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Mode
# =============================================================================
# Test mode high selects scan_clk at the test multiplexer, forces both root
# gates on and takes the resets from their pins
set_case_analysis 1 [get_ports test_mode]

# Scan enable high selects the scan input of every scan flip-flop
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] wme_top_test.sdc]
