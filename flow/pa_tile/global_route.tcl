# ============================================================================
# global_route.tcl : layer capacity for the tile's global route
# ============================================================================

# The first detailed route took four passes of over 20 minutes each and still
# had 1,286 violations, with M2 and M3 at 48% of their tracks and M5 and M6
# at 18% and 4%. Less of M2 and M3 is offered, so that long nets climb and the
# lower layers keep room for pin access in the register file.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.40
set_global_routing_layer_adjustment M4-M6 0.25
