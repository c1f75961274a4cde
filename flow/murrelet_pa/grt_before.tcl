# ============================================================================
# grt_before.tcl : gated branches and tile zones balanced on routed guides
# ============================================================================

# The tree builder does not balance a clock gate's branch against the free
# registers, and the placement estimate, with every clock wire on M5, saw
# branches within 12 ps of the band's mean that the routed top clocked up
# to 90 ps after it. Here the top is routed globally first, and each gate
# whose registers the router's estimate puts more than 8 ps from the mean
# of the band's registers takes its clock from another net of the free
# tree, or a delay buffer in front of it. The changed nets are routed again
# and judged again, up to three rounds, and the flow's own global route,
# hold repair and detailed route then see the tree as it stays. The tile
# zones are balanced the same way at FF, where hold between tiles binds.

# ORFS sources this file inside a procedure, so the values that the
# procedures below share live in the global namespace.
set block    [ord::get_db_block]
set ::micron [expr {double([$block getDbUnitsPerMicron])}]

set ::gate_limit      8.0
set ::gate_reach      [expr {round(80 * $::micron)}]
set ::gate_load_reach [expr {round(30 * $::micron)}]
set ::gate_wire_ps    0.1
set ::delay_cell      BUFx4f_ASAP7_75t_L

# The delay buffer adds about 22 ps at SS, so it serves a gate only when
# that leaves the gate nearer the mean: one at 8.4 ps early came out 9.9 ps
# late.
set ::gate_delay_limit 12.0
set zone_limit        8.0

proc grt_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc grt_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc grt_mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# The input pin of a net nearest a point, and its distance in database units
proc grt_nearest_load {net x y} {
  set best NULL
  set best_distance 1e18
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    lassign [grt_centre $term] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best $term
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A delay buffer in front of an input pin, placed on the pin's cell. It is
# made in the database rather than by the resizer, which stops with an
# inconsistent parasitics state (EST-0104) after the gates' pins have moved.
proc grt_delay_buffer {name term} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_cell]
  set inst   [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "grt_before: cannot create $name"
  }
  $inst setSourceType TIMING
  lassign [[$term getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set old_net [$term getNet]
  set new_net [odb::dbNet_create $block ${name}_out]
  $new_net setSigType CLOCK
  [$inst findITerm A] connect $old_net
  [$inst findITerm Y] connect $new_net
  $term disconnect
  $term connect $new_net
  return $new_net
}

# The estimator keeps every net that the database edits above touched as
# invalid until a placement estimate clears them, and the resizer's next
# command stops on a non-empty set. The placement estimate is then replaced
# by the router's.
proc grt_estimate {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# First global route
# ----------------------------------------------------------------------------

# The flow's own step runs pin access afterwards, which takes minutes on
# the top, so this first route goes without it.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Band tree and gated branches
# ----------------------------------------------------------------------------

# From the entry buffer's output, through buffers and inverters and short
# of the tile and SRAM spines, run the free tree's nets; through the gates
# run their branches.
proc grt_branches {} {
  set block [ord::get_db_block]
  set entry [$block findInst clock_entry]
  if {$entry eq "NULL"} {
    utl::error FLW 940 "grt_before: no clock entry buffer clock_entry"
  }
  set free_nets [dict create]
  set band_pins {}
  set gate_pins [dict create]
  set branches  [list [list [[$entry findITerm Y] getNet] ""]]
  while {[llength $branches]} {
    lassign [lindex $branches 0] net gate
    set branches [lrange $branches 1 end]
    if {$gate eq ""} {
      dict set free_nets $net 1
    }
    foreach term [$net getITerms] {
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[$term isOutputSignal] || [string match {*_spine_*} [$inst getName]]} {
        continue
      }
      if {[regexp {^(SDFH|DLL)} $master]} {
        set pin "[$inst getName]/[[$term getMTerm] getName]"
        lappend band_pins $pin
        if {$gate ne ""} {
          dict lappend gate_pins $gate $pin
        }
      } elseif {[string match {ICG*} $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend branches [list $output [$inst getName]]
        }
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend branches [list [[$inst findITerm Y] getNet] $gate]
      }
    }
  }
  if {[llength $band_pins] == 0 || [dict size $gate_pins] == 0} {
    utl::error FLW 940 "grt_before: no band registers or no clock gates found below clock_entry"
  }
  return [list $free_nets $band_pins $gate_pins]
}

# Each round judges every gate on the current guides. A late gate moves to
# the free net whose arrival at its load nearest the gate (within 30 um,
# plus 0.1 ps a um) best matches the gate's arrival less its lateness, and
# never earlier than its enable's setup slack less 10 ps allows. An early
# gate moves the same way to a later net, or takes a delay buffer when no
# net is nearer its target and it is more than 12 ps early.
proc grt_gate_round {round apply} {
  global gate_limit gate_reach gate_load_reach gate_wire_ps micron
  set block [ord::get_db_block]
  lassign [grt_branches] free_nets band_pins gate_pins
  set band_mean [grt_mean_arrival $band_pins]

  set changes {}
  set worst 0.0
  dict for {gate pins} $gate_pins {
    set offset [expr {[grt_mean_arrival $pins] - $band_mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    set clock_net [[[$block findInst $gate] findITerm CLK] getNet]
    dict lappend ::gate_history $gate [list $offset [$clock_net getName]]
    if {abs($offset) <= $gate_limit} {
      continue
    }
    set shift $offset
    if {$offset > 0} {
      set enable_slack [get_property [get_pins $gate/ENA] slack_max]
      if {[string is double -strict $enable_slack]} {
        set shift [expr {min($offset, $enable_slack - 10.0)}]
      }
      if {$shift <= 0.0} {
        utl::warn FLW 941 [format "grt_before: gate %s late by %.1f ps, its enable's setup slack allows no move" \
          $gate $offset]
        continue
      }
    }
    set inst      [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set old_net   [$clock_pin getNet]
    set target    [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] - $shift}]
    lassign [grt_centre $clock_pin] gate_x gate_y
    set best NULL
    set best_error [expr {abs($shift)}]
    dict for {net _} $free_nets {
      set driver [grt_driver $net]
      if {$net eq $old_net || $driver eq "NULL" ||
          ![string match {BUF*} [[[$driver getInst] getMaster] getName]] ||
          [string match {*_delay_buffer_*} [[$driver getInst] getName]]} {
        continue
      }
      lassign [grt_centre $driver] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach} {
        continue
      }
      lassign [grt_nearest_load $net $gate_x $gate_y] load distance
      if {$load eq "NULL" || $distance > $gate_load_reach} {
        continue
      }
      set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set arrival [expr {[get_property $load_pin arrival_max_rise] + $gate_wire_ps * $distance / $micron}]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error - 2.0} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "NULL"} {
      lappend changes [list move $gate $clock_pin $old_net $best $offset]
    } elseif {$offset < -$::gate_delay_limit} {
      lappend changes [list delay $gate $clock_pin $old_net NULL $offset]
    } elseif {$offset > 0} {
      utl::warn FLW 941 [format "grt_before: gate %s late by %.1f ps, no earlier net within reach" $gate $offset]
    }
  }
  utl::info FLW 942 [format "grt_before: round %d, %d clock gates, worst branch %.1f ps from the band's mean, %d to change" \
    $round [dict size $gate_pins] $worst [llength $changes]]
  if {!$apply || [llength $changes] == 0} {
    return 0
  }

  global_route -start_incremental
  foreach change $changes {
    lassign $change kind gate clock_pin old_net new_net offset
    if {$kind eq "move"} {
      $clock_pin disconnect
      $clock_pin connect $new_net
      utl::info FLW 943 [format "grt_before: gate %s %.1f ps from the mean, clock from %s to %s" \
        $gate $offset [$old_net getName] [$new_net getName]]
    } else {
      set new_net [grt_delay_buffer gate_delay_buffer_$::gate_delays $clock_pin]
      incr ::gate_delays
      utl::info FLW 943 [format "grt_before: gate %s early by %.1f ps, delay buffer on %s" \
        $gate [expr {-$offset}] [$new_net getName]]
    }
  }
  detailed_placement
  global_route -end_incremental
  grt_estimate
  return [llength $changes]
}

set ::gate_delays  0
set ::gate_history [dict create]
for {set round 0} {$round < 3} {incr round} {
  if {[grt_gate_round $round 1] == 0} {
    break
  }
}

# The estimate of a move can be off by a few ps, and a gate can come out
# worse than it was. After the last round, a gate more than 2 ps further
# from the mean than in an earlier round takes that round's net again, and
# a delay buffer left without its gate is removed.
if {$round == 3} {
  grt_gate_round $round 0
  set reverts {}
  dict for {gate history} $::gate_history {
    set best [lindex $history 0]
    foreach entry $history {
      if {abs([lindex $entry 0]) < abs([lindex $best 0])} {
        set best $entry
      }
    }
    lassign [lindex $history end] offset net_name
    if {abs($offset) > abs([lindex $best 0]) + 2.0 && [lindex $best 1] ne $net_name &&
        [$block findNet [lindex $best 1]] ne "NULL"} {
      lappend reverts [list $gate [lindex $best 1] $offset [lindex $best 0]]
    }
  }
  if {[llength $reverts]} {
    global_route -start_incremental
    foreach revert $reverts {
      lassign $revert gate net_name offset best_offset
      set clock_pin [[$block findInst $gate] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [$block findNet $net_name]
      utl::info FLW 943 [format "grt_before: gate %s back on %s, %.1f ps from the mean there against %.1f now" \
        $gate $net_name $best_offset $offset]
    }
    foreach inst [$block getInsts] {
      if {[string match {gate_delay_buffer_*} [$inst getName]] &&
          [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
        set output_net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
      }
    }
    detailed_placement
    global_route -end_incremental
    grt_estimate
    grt_gate_round [incr round] 0
  }
}

# ----------------------------------------------------------------------------
# Tile zones
# ----------------------------------------------------------------------------

# The tile spine is balanced at placement, but the router can take one
# half's trunk on a lower layer than the other's: on one routed top the
# west tiles' clock pins came 38 ps after the east ones at FF, against a
# limit of 30. A zone whose two pins the estimate puts more than 8 ps
# before the latest zone at FF gets a delay buffer in front of its zone
# buffer, one a round.
proc grt_zone_arrivals {} {
  set arrivals {}
  for {set zone 0} {$zone < 4} {incr zone} {
    set sum 0.0
    foreach tile [list $zone [expr {7 - $zone}]] {
      set sum [expr {$sum + [get_property [get_pins u_tile_$tile/core_clk] arrival_min_rise]}]
    }
    lappend arrivals [expr {$sum / 2}]
  }
  return $arrivals
}

set zone_delays 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [grt_zone_arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set early {}
  for {set zone 0} {$zone < 4} {incr zone} {
    if {$latest - [lindex $arrivals $zone] > $zone_limit} {
      lappend early $zone
    }
  }
  if {[llength $early] == 0} {
    break
  }
  global_route -start_incremental
  foreach zone $early {
    grt_delay_buffer zone_delay_buffer_$zone_delays [[$block findInst tile_spine_zone_$zone] findITerm A]
    incr zone_delays
  }
  detailed_placement
  global_route -end_incremental
  grt_estimate
}
utl::info FLW 944 [format "grt_before: %d delay buffers in front of tile zones; zones' pins at %s ps at FF" \
  $zone_delays [join [lmap value [grt_zone_arrivals] {format %.1f $value}] " "]]
