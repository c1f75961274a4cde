# ============================================================================
# eco.tcl : setup repair on the routed tile
# ============================================================================

# Run by make through the flow's 'run' target in the variant eco. Reads the
# base variant's 6_final.odb, sizes cells on paths that miss setup with
# extracted parasitics, and reroutes only the nets of the changed cells.
# Cells are sized in place and no cell is added, so hold buffers stay.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DATABASE CONSTRAINTS_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 940 "eco: $name is not set or not readable"
  }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}

eco_extract eco_before

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin 4 -sequence "sizeup" -skip_buffer_removal \
  -skip_gate_cloning -skip_buffering -verbose

detailed_placement
check_placement -verbose

# Every net of a cell that changed or moved loses its wires
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 941 "eco: $name was added, and this stage adds no cell"
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 942 "eco: $changed cells changed or moved, [dict size $nets] nets rerouted"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_extract eco_after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
