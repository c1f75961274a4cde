# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================

# The stock flow repairs timing only after the tree. Repairing setup here
# already, against the planned clock insertion in the SDC, shows the real
# placed slack and leaves the tree stage less to do.

estimate_parasitics -placement
repair_timing_helper -setup

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
