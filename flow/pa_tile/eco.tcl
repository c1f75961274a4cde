# ============================================================================
# eco.tcl : threshold swap on the routed tile's failing paths
# ============================================================================

# Run by make through the flow's 'run' target in the variant eco. Reads the
# base variant's 6_final.odb with its extracted parasitics and the functional
# mode as sign-off times it, and moves RVT cells on paths that miss setup,
# or come within 5 ps of it, to their LVT twins. The twins share footprint
# and pins, so no wire changes and only the GDS is made again. Hold buffers
# are left alone.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DATABASE ECO_PARASITICS CONSTRAINTS_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 940 "eco: $name is not set or not readable"
  }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come from the routed tile's own extraction, read by each
# corner ahead of the SDC. Extracting here would drop the router's patches
# from the database that is written.
read_spef -corner slow $::env(ECO_PARASITICS)
read_spef -corner fast $::env(ECO_PARASITICS)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CONSTRAINTS_FILE)

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------

set db [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]

# Paths within 5 ps of failing are swapped too, since flat timing across the
# hierarchy reads paths inside a block 4 to 6 ps worse than the block alone.
set setup_margin 5.0

for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set changes 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} {
        utl::error FLW 943 "eco: no instance for [get_full_name $pin] in the database"
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $swapped $name] || [string match hold* $name]} {
        continue
      }
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}_ASAP7_75t_L]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      dict set swapped $name "$master -> [$twin getName]"
      incr changes
    }
  }
  utl::info FLW 942 "eco: round $round, [llength $paths] failing endpoints, $changes cells swapped"
  if {$changes == 0} {
    break
  }
}

dict for {name change} $swapped {
  puts "eco: $name $change"
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
