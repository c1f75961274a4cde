# ============================================================================
# cts_setup.tcl : clock wire model for the tree builder
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above (19 ohm/um). The stock figure makes the builder size the
# tree for wires nearly three times as resistive as they will be.
set_wire_rc -clock -layer M5
