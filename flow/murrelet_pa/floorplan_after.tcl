# ============================================================================
# floorplan_after.tcl : scan swap, then the constraints read again
# ============================================================================

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# The flow's scan exceptions name the SI pins, which exist only from here
# on. The SDC is read again so that the floorplan's written SDC carries them
# into placement.
read_sdc $::env(CONSTRAINTS_FILE)
