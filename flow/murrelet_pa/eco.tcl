# ============================================================================
# eco.tcl : slew, output setup and hold repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DATABASE ECO_PARASITICS ECO_SDC CONSTRAINTS_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 950 "eco: $name is not set or not readable"
  }
}
foreach name {DONT_USE_CELLS FILL_CELLS FASTROUTE_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "eco: $name is not set"
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The kit has one set of extraction rules, so the routed top's one SPEF
# serves both corners. Each corner reads it by name, since one read without
# a corner left the fast corner's hold a few ps off sign-off's. The SPEF
# comes ahead of the SDC, because the port delays count from the register
# nearest the mean clock arrival, which is found when the SDC is read.
read_spef -corner slow $::env(ECO_PARASITICS)
read_spef -corner fast $::env(ECO_PARASITICS)

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Snapshot of the routed netlist
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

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

# Vt twins share their cell outline and pin shapes, so a swap between them
# needs no new wiring.
proc eco_same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach old_term [$old getMTerms] {
    set new_term [$new findMTerm [$old_term getName]]
    if {$new_term eq "NULL"} {
      return 0
    }
    set old_box [$old_term getBBox]
    set new_box [$new_term getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$old_box $side] != [$new_box $side]} {
        return 0
      }
    }
  }
  return 1
}

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}
set before_nets  [dict create]
set before_wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [eco_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set before_wired [$net getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------

# RVT cells with too little setup slack take their LVT twins before anything
# else, and before incremental routing starts, so that they keep their
# wires. Registers keep their cells.
set setup_margin 10
set lvt_swaps    0
for {set round 0} {$round < 4} {incr round} {
  set slow_cells {}
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_R"] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin slack_max] < $setup_margin} {
        lappend slow_cells $inst
        break
      }
    }
  }
  foreach inst $slow_cells {
    regsub {_R$} [[$inst getMaster] getName] _L name
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
      utl::error FLW 961 "eco: no LVT twin $name"
    }
    $inst swapMaster $twin
  }
  incr lvt_swaps [llength $slow_cells]
  if {[llength $slow_cells] == 0} {
    break
  }
}
utl::info FLW 960 "eco: $lvt_swaps RVT cells swapped to LVT"

# ----------------------------------------------------------------------------
# Incremental routing and parasitics of changed nets
# ----------------------------------------------------------------------------

# Routing layers, M2 to M7 for signals and M4 to M7 for clocks, and the
# layer adjustments come from the platform's script, as in the route step.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# The router's estimate becomes the source for every net that repair
# changes, and the SPEF is read again over it for every net that it leaves.
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_PARASITICS)
read_spef -corner fast $::env(ECO_PARASITICS)

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Flip-flops, lockup latches and clock gates keep their cells, because one
# that changed its cell would take the wires of its clock net with it, and
# the tree is left as built. Their masters are barred rather than the
# instances held, since a held instance also blocks buffering of its pins.
set_dont_use {SDFH* DLL* ICG*}

# Slew is judged in every mode, but the resizer skips a net that case
# analysis holds constant, so scan_en is left free while its tree is
# repaired. It aims 10% under the limit: repaired to the limit on the
# router's estimate, three SE pins of the scan_en tree came to 330 ps once
# routed, against 320.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The tree builder does not balance a clock gate's branch against the free
# registers, and its estimate at placement saw the load skid registers,
# which spread over 200 um, within 12 ps of the band's mean. On the routed
# parasitics they were clocked 90 ps after the mean of the port registers.
# Here, on the routed parasitics, a gate whose registers are clocked more
# than 15 ps after the mean of the band's registers takes its clock from an
# earlier net of the band's free tree, and never by more than its enable's
# setup slack less 10 ps. A net's arrival at the gate is judged at its load
# pin nearest the gate, which must lie within 30 um, plus 0.1 ps for each um
# beyond it; the net's driver must lie within 80 um. The timer still reads
# the routed SPEF after the move, which has no wire to the moved pin, so the
# move looks about 20 ps better than it is: on top-route-3 a second round
# found the moved gates 16 to 25 ps late, and hold behind them is given a
# larger margin below. A gate whose registers are clocked more than 15 ps
# before the mean gets a delay buffer in front of it.
set gate_limit 15.0
set gate_reach [expr {80 * [$block getDbUnitsPerMicron]}]
set gate_load_reach [expr {30 * [$block getDbUnitsPerMicron]}]
set gate_wire_ps 0.1
set gate_cell  BUFx4f_ASAP7_75t_L

proc eco_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc eco_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The input pin of a net nearest a point, and its distance in database units
proc eco_nearest_load {net x y} {
  set best NULL
  set best_distance 1e18
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    lassign [eco_centre $term] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best $term
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc eco_mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# The band's clock enters through the buffer clock_entry. From its output,
# through buffers and inverters and short of the tile and SRAM spines, run
# the free tree's nets; through the gates run their branches.
set entry [$block findInst clock_entry]
if {$entry eq "NULL"} {
  utl::error FLW 966 "eco: no clock entry buffer clock_entry"
}
set free_nets    [dict create]
set band_pins    {}
set gate_pins    [dict create]
set branches     [list [list [[$entry findITerm Y] getNet] ""]]
while {[llength $branches]} {
  lassign [lindex $branches 0] net gate
  set branches [lrange $branches 1 end]
  if {$gate eq ""} {
    dict set free_nets $net 1
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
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
  utl::error FLW 966 "eco: no band registers or no clock gates found below clock_entry"
}

set gate_nets  [dict create]
set moved_insts [dict create]
set gate_moves 0
set gate_delays 0
set band_mean [eco_mean_arrival $band_pins]
dict for {gate pins} $gate_pins {
  set offset [expr {[eco_mean_arrival $pins] - $band_mean}]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  # An earlier clock at the gate takes the same time from its enable's
  # setup, so the move stops 10 ps short of using up that slack.
  set enable_slack [get_property [get_pins $gate/ENA] slack_max]
  if {![string is double -strict $enable_slack]} {
    set enable_slack 1e9
  }
  set shift [expr {min($offset, $enable_slack - 10.0)}]
  if {$offset > $gate_limit && $shift <= 0.0} {
    utl::warn FLW 967 [format "eco: gate %s late by %.1f ps, its enable's setup slack of %.1f ps allows no move" \
      $gate $offset $enable_slack]
  } elseif {$offset > $gate_limit} {
    set target [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] - $shift}]
    lassign [eco_centre $clock_pin] gate_x gate_y
    set best NULL
    set best_error 1e9
    dict for {net _} $free_nets {
      set driver [eco_driver $net]
      if {$net eq $old_net || $driver eq "NULL" ||
          ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [eco_centre $driver] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach} {
        continue
      }
      lassign [eco_nearest_load $net $gate_x $gate_y] load distance
      if {$load eq "NULL" || $distance > $gate_load_reach} {
        continue
      }
      set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set arrival [expr {[get_property $load_pin arrival_max_rise] +
                         $gate_wire_ps * $distance / [$block getDbUnitsPerMicron]}]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq "NULL"} {
      utl::warn FLW 967 [format "eco: gate %s late by %.1f ps, no earlier net within reach" $gate $offset]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict set gate_nets [$old_net getName] 1
    dict set gate_nets [$best getName] 1
    foreach pin $pins {
      dict set moved_insts [regsub {/[^/]+$} $pin ""] 1
    }
    incr gate_moves
    utl::info FLW 967 [format "eco: gate %s late by %.1f ps, moved %.1f ps earlier from %s to %s" \
      $gate $offset $shift [$old_net getName] [$best getName]]
  } elseif {$offset < -$gate_limit} {
    insert_buffer -buffer_cell $gate_cell -load_pins [get_pins $gate/CLK] \
      -buffer_name eco_gate_buffer -net_name eco_gate_net
    set new_net [$clock_pin getNet]
    $new_net setSigType CLOCK
    dict set gate_nets [$old_net getName] 1
    dict set gate_nets [$new_net getName] 1
    foreach pin $pins {
      dict set moved_insts [regsub {/[^/]+$} $pin ""] 1
    }
    incr gate_delays
    utl::info FLW 967 [format "eco: gate %s early by %.1f ps, delay buffer on %s" \
      $gate [expr {-$offset}] [$new_net getName]]
  }
}
set band_mean [eco_mean_arrival $band_pins]
set worst 0.0
dict for {gate pins} $gate_pins {
  set offset [expr {[eco_mean_arrival $pins] - $band_mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
utl::info FLW 967 [format "eco: %d clock gates, %d moved to an earlier net, %d delay buffers; worst branch now %.1f ps from the band's mean" \
  [dict size $gate_pins] $gate_moves $gate_delays $worst]

# ----------------------------------------------------------------------------
# Tile spine
# ----------------------------------------------------------------------------

# The tile spine is balanced at placement, but the router took the west
# half's trunk mostly on M4 and the east half's on M6, and the west tiles'
# clock pins came 38 ps after the east ones at FF, against a limit of 30.
# On the routed parasitics at the fast corner, where hold between tiles
# binds, a zone whose two tile pins are clocked more than 12 ps before the
# latest zone gets delay buffers in front of its zone buffer, one a round.
# The wires' delay is the same at both corners and the buffers' is about
# twice as long at SS, so a tighter limit at FF would open the skew at SS
# the other way: at 8 ps, on the layout that showed the 38 ps, the zones
# came within 2 ps at FF and 30 ps apart at SS.
set zone_limit 12.0
set zone_delays 0
proc eco_zone_arrivals {} {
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
for {set round 0} {$round < 4} {incr round} {
  set arrivals [eco_zone_arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set inserted 0
  for {set zone 0} {$zone < 4} {incr zone} {
    if {$latest - [lindex $arrivals $zone] > $zone_limit} {
      set zone_pin [[$block findInst tile_spine_zone_$zone] findITerm A]
      dict set gate_nets [[$zone_pin getNet] getName] 1
      insert_buffer -buffer_cell $gate_cell -load_pins [get_pins tile_spine_zone_$zone/A] \
        -buffer_name eco_spine_buffer -net_name eco_spine_net
      set new_net [$zone_pin getNet]
      $new_net setSigType CLOCK
      dict set gate_nets [$new_net getName] 1
      incr inserted
    }
  }
  incr zone_delays $inserted
  if {$inserted == 0} {
    break
  }
}
set arrivals [eco_zone_arrivals]
utl::info FLW 968 [format "eco: %d delay buffers in front of tile zones; zones' pins at %s ps at FF" \
  $zone_delays [join [lmap value $arrivals {format %.1f $value}] " "]]

# ----------------------------------------------------------------------------
# Buffers without loads
# ----------------------------------------------------------------------------

# A gate that moved can leave the buffers that fed it, a delay buffer of the
# tree or a far-sink buffer, with no load. They are removed, and the nets
# that they drove with them; removing one can leave its driver without load
# in turn. Only nets that had loads in the routed top count, so the tree's
# dummy loads, whose outputs are open, stay.
proc eco_load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}
set unloaded 0
for {set round 0} {$round < 8} {incr round} {
  set removed {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set input  [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set output_name [[$output getNet] getName]
    if {![dict exists $before_nets $output_name] || [llength [dict get $before_nets $output_name]] < 2 ||
        [eco_load_count [$output getNet]] > 0} {
      continue
    }
    lappend removed $inst
  }
  foreach inst $removed {
    set output_net [[$inst findITerm Y] getNet]
    set input_net  [[$inst findITerm A] getNet]
    utl::info FLW 969 "eco: [$inst getName] drives no load and is removed"
    if {$input_net ne "NULL"} {
      dict set gate_nets [$input_net getName] 1
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      dict set gate_nets [$output_net getName] 1
      odb::dbNet_destroy $output_net
    }
  }
  incr unloaded [llength $removed]
  if {[llength $removed] == 0} {
    break
  }
}
utl::info FLW 969 "eco: $unloaded buffers without loads removed"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Sizing and the resizer's own threshold swap, which takes the fastest twin
# at once, come before any new buffer.
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" -verbose
repair_timing -setup -setup_margin $setup_margin -verbose

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Delay buffers go right ahead of the capturing pin, one more for each round
# that the endpoint still misses, and never ahead of an SRAM or a tile. A pin
# gets one only while its setup slack keeps 40 ps beyond the margin, about
# one buffer's delay at SS. The margin of 10 ps covers the change of every
# wire when the top is routed again below. The registers of a gate that
# moved or took a delay buffer above get 25 ps: their clock wires are new,
# and the router's estimate of them was up to 20 ps off the routed top. An
# output port gets its buffer between its driver and the port.
set hold_margin       10.0
set hold_margin_moved 25.0
set hold_cell         BUFx2_ASAP7_75t_R

proc eco_hold_rounds {mode} {
  global hold_margin hold_margin_moved hold_cell setup_margin moved_insts
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    # Path ends are gone once the netlist changes, so the pins are named first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin_moved \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      set slack [get_property $path slack]
      if {$slack < $hold_margin ||
          [dict exists $moved_insts [regsub {/[^/]+$} $name ""]] ||
          ($mode eq "shift" && [get_ports -quiet $name] ne "")} {
        lappend endpoints $name
      }
    }
    set inserted 0
    foreach name $endpoints {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq "" || [get_property $port direction] ne "output"} {
          utl::warn FLW 953 "eco: $mode hold at $name left alone"
          continue
        }
        if {$mode ne "shift"} {
          utl::warn FLW 953 "eco: $mode hold at port $name left alone"
          continue
        }
        if {[get_property $port slack_max] < $setup_margin + 40} {
          utl::warn FLW 953 "eco: $mode hold at port $name left alone, its setup slack is short"
          continue
        }
        # The net is found through its driver's pin, since a port gives no
        # net to get_nets.
        set port_net [[[ord::get_db_block] findBTerm $name] getNet]
        set driver [eco_driver $port_net]
        if {$driver eq "NULL"} {
          utl::warn FLW 953 "eco: $mode hold at port $name left alone, its net has no driver"
          continue
        }
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $driver_pin] \
          -buffer_name eco_port_buffer -net_name eco_port_net
        incr inserted
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        utl::warn FLW 953 "eco: $mode hold at macro pin $name left alone"
        continue
      }
      if {$mode eq "shift" && [get_property $pin lib_pin_name] ne "SI" &&
          ![string match DLL* [[$inst getMaster] getName]]} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_margin + 40} {
        utl::warn FLW 953 "eco: $mode hold at $name left alone, its setup slack is short"
        continue
      }
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_buffer -net_name eco_hold_net
      incr inserted
    }
    utl::info FLW 954 "eco: $mode hold round $round, [llength $endpoints] endpoints under their margin, $inserted buffers"
    incr total $inserted
    if {$inserted == 0} {
      break
    }
  }
  return $total
}

set hold_func [eco_hold_rounds func]

# Shift mode, read over the func mode once func's exceptions between the
# two clocks (a bound on setup, no hold) are taken back: reading the file
# again makes the clocks again and holds scan_en at 1, but keeps every
# exception already set, and with func's hold exceptions kept the paths
# from fabric-clocked chain ends to scan_out were not timed here. Only the
# scan paths are repaired in shift, at SI pins, lockup latches and the
# scan_out ports; a D pin's hold differs from func's by the 2 ps of
# uncertainty that the func rounds cover. A port's reference register is
# chosen from both corners' arrivals here and at each corner alone in
# sign-off, which moved the required time by 11 ps on the top that showed
# the port misses, so ports take the larger margin. Func mode is then read
# again over shift, which sets its exceptions again.
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set ::SIGNOFF_MODE shift
read_sdc $::env(CONSTRAINTS_FILE)
report_worst_slack -min
set hold_shift [eco_hold_rounds shift]
set ::SIGNOFF_MODE func
read_sdc $::env(CONSTRAINTS_FILE)
utl::info FLW 954 "eco: $hold_func hold buffers in func, $hold_shift in shift"

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Cells that are new or changed their outline are placed again. Every other
# cell, a Vt swap included, is locked for the legalizer.
set added   0
set swapped 0
set resized 0
set slvt    0
set logic   0
set moving  [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {![dict exists $before_cells $name]} {
    incr added
    dict set moving $name 1
    continue
  }
  set old [lindex [dict get $before_cells $name] 0]
  if {$old ne $master} {
    puts "eco: $name [$old getName] -> [$master getName]"
    if {![eco_same_footprint $old $master]} {
      incr resized
      dict set moving $name 1
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 955 "eco: $added cells added, $swapped swapped to a Vt twin, $resized resized"
utl::info FLW 956 [format "eco: %d of %d cells SLVT (%.1f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
dict for {name cell} $before_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $cell 1]
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when its pins changed, or when a cell on it was
# placed again, so that the router connects it afresh. Most have lost them
# already with the change itself. No clock net may be among them but those
# of the gated branches.
set changed_nets 0
set destroyed    0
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
  if {$changed || ([$net getWire] eq "NULL" && [dict exists $before_wired $name])} {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $gate_nets $name]} {
      utl::error FLW 957 "eco: clock net $name changed"
    }
    incr changed_nets
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 958 "eco: $changed_nets nets to route again, $destroyed of them lost their wires here"

global_route -end_incremental

# Every net then loses its wires and keeps its guides, and the detailed
# router connects the whole top afresh, as in the route step. Incremental
# routes stopped twice in their third pass on an SE pin without access point
# (DRT-1231), on a flip-flop whose nets and neighbours the ECO had left as
# they were, and again after the nets of 906 cells beside the new cells had
# lost their wires. The guides of the changed nets are the ones that the
# incremental global route has just written.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
utl::info FLW 962 "eco: $unwired nets lost their wires, to be routed again from their guides"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The route step's own limit of 64 passes; the layers are those that the
# platform's routing script set above.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

if {![design_is_routed]} {
  utl::error FLW 959 "eco: nets are left unrouted"
}

# ----------------------------------------------------------------------------
# Filler and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The final report and any later view read the flow's own written SDC.
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
