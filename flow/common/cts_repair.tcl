# ============================================================================
# cts_repair.tcl : constraints and timing repair on the built tree
# ============================================================================

# The SDC is read again with the tree built, so that clocks are propagated
# and port delays count from the clock pin. The flow has unset SDC_FILE by
# now, so the path comes as CONSTRAINTS_FILE. Parasitics are estimated
# first, because the top's port delays count from the register nearest the
# mean clock arrival, which is found when the SDC is read.

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

repair_timing_helper

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
