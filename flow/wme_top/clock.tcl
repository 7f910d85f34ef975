# -----------------------------------------------------------------------------
# clock.tcl
# Clock tree settings of the wme_top level
# -----------------------------------------------------------------------------

# Tree wires
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5
