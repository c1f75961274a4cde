# ============================================================================
# eco.tcl : threshold swap and slew repair on the routed tile
# ============================================================================

# Run by make through the flow's 'run' target in the variant eco. Reads the
# base variant's 6_final.odb with its extracted parasitics and the functional
# mode as sign-off times it, and moves RVT cells on paths that miss setup,
# or come within 5 ps of it, to their LVT twins. The twins share footprint
# and pins, so no wire changes. Nets over the slew limit are repaired and
# routed again. Hold buffers are left alone.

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
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CONSTRAINTS_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come from the routed tile's own extraction. Extracting here
# would drop the router's patches from the database that is written.
read_spef $::env(ECO_PARASITICS)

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

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The router's estimate can miss a net that the routed parasitics put over
# the cells' limit: on the 52% outline a BUFx2 from placement repair drove
# 25 read-multiplexer inputs over 25 um at 414 ps, against 320. Such nets
# are repaired 10% under the limit, the new and resized cells are placed
# among locked neighbours, and only the nets that changed are routed again.
# With no violation the layout keeps every wire.
set slew_violations [sta::max_slew_violation_count]
utl::info FLW 944 "eco: $slew_violations slew violations on the routed parasitics"
if {$slew_violations > 0} {
  foreach name {FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL FILL_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 945 "eco: $name is not set"
    }
  }

  proc eco_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
      lappend pins [$term getName]
    }
    return [lsort $pins]
  }

  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before_nets [$net getName] [eco_pins $net]
    }
  }

  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_spef $::env(ECO_PARASITICS)

  # Flip-flops and clock gates keep their cells, so the tree keeps its wires.
  set_dont_use {SDFH* DLL* ICG*}
  repair_design -slew_margin 10 -verbose

  # Cells that are new or changed their outline are placed again among
  # locked neighbours.
  set moving [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] ||
        [[lindex [dict get $before_cells $name] 0] getWidth] != [[$inst getMaster] getWidth]} {
      dict set moving $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name cell} $before_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $cell 1]
    }
  }
  check_placement -verbose

  # A net whose pins changed, or that touches a cell placed again, loses its
  # wires. No clock net may be among them.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_pins $net]}]
    foreach term [$net getITerms] {
      if {[dict exists $moving [[$term getInst] getName]]} {
        set changed 1
      }
    }
    if {!$changed} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 946 "eco: clock net $name changed"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  utl::info FLW 947 "eco: [dict size $moving] cells placed again, $rerouted nets to route again"
  global_route -end_incremental

  # An incremental route can stop on a pin that lost its access point
  # beside a placed cell (DRT-1231). The nets of that pin's cell then lose
  # their wires too, and the route runs again.
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+)/\S+ does not have access point} $output -> inst_name]} {
      utl::error FLW 948 "eco: detailed route failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 948 "eco: detailed route failed on $inst_name, which is not in the database"
    }
    utl::warn FLW 948 "eco: $inst_name lost its access point; its nets are routed again"
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {![design_is_routed]} {
    utl::error FLW 949 "eco: nets are left unrouted"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
