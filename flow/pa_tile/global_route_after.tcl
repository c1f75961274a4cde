# ============================================================================
# global_route_after.tcl : slew repair after the global route's timing repair
# ============================================================================

# The flow repairs slew before its setup and hold repair at this stage, and
# not after. In run tile-route-3 a BUFx2 from placement repair then drove
# 25 read-multiplexer inputs at 400 ps on the router's estimate, and 414 ps
# at sign-off, against 320. Slew is repaired again here, 10% under the
# limit, and the changed nets are routed again.
global_route -start_incremental
repair_design -slew_margin 10 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
