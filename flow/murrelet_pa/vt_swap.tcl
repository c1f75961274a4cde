# ============================================================================
# vt_swap.tcl : threshold swap on the top's own routed result
# ============================================================================

# Run by make through the flow's 'run' target in the variant eco, after the
# ECO stage has routed the whole top again and the final report has
# extracted it. The ECO stage judges its changes on the flow's routed
# parasitics and an estimate of the wires that it adds, so the rerouted top
# can read worse than the stage judged it (release-4: a buffer that the stage
# added on the store read index's 82-load net left st_data 43 ps worse after
# the reroute). This round reads the rerouted top with its own extraction,
# and moves each cell on a path that misses setup, or comes within 5 ps of
# it, one step down the threshold ladder RVT, LVT, SLVT per round. The twins
# share footprint and pins, so no wire changes and only the report and the
# GDS are made again. Hold buffers are left alone; hold is reported before
# and after, and sign-off judges it.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DATABASE ECO_PARASITICS CONSTRAINTS_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 970 "vt_swap: $name is not set or not readable"
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the rerouted top itself, read by each corner ahead of the
# SDC, because the port delays count from the register nearest the mean
# clock arrival, which is found when the SDC is read. Extracting here would
# drop the router's patches from the database that is written.
read_spef -corner slow $::env(ECO_PARASITICS)
read_spef -corner fast $::env(ECO_PARASITICS)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CONSTRAINTS_FILE)

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

set db [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]
set setup_margin 5.0

# RVT cells go to LVT first, in up to four rounds, as in the tile's ECO
# stage; LVT cells go to SLVT only for what is left after that (trial
# eco-swap-2 on release-4: 48 cells to LVT, then 13 to SLVT).
foreach {from to} {R L L SL} {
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
          utl::error FLW 971 "vt_swap: no instance for [get_full_name $pin] in the database"
        }
        set name [$inst getName]
        if {[string match hold* $name]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master -> stem]} {
          continue
        }
        set twin [$db findMaster ${stem}_ASAP7_75t_$to]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        dict lappend swapped $name "$master -> [$twin getName]"
        incr changes
      }
    }
    utl::info FLW 972 "vt_swap: $from to $to, round $round, [llength $paths] endpoints within the margin, $changes cells swapped"
    if {$changes == 0} {
      break
    }
  }
}

dict for {name changes} $swapped {
  puts "vt_swap: $name [join $changes {, }]"
}
utl::info FLW 973 "vt_swap: [dict size $swapped] cells swapped in all"

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
