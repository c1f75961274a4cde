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
# Clock balance, reported
# ----------------------------------------------------------------------------

# Gated branches and tile zones are balanced on the global route, and this
# stage changes no clock net. What the routed parasitics show is reported:
# each gate's registers against the mean of the band's registers at SS,
# and the tile zones' clock pins at FF.
proc eco_mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

set entry [$block findInst clock_entry]
if {$entry eq "NULL"} {
  utl::error FLW 966 "eco: no clock entry buffer clock_entry"
}
set band_pins {}
set gate_pins [dict create]
set branches  [list [list [[$entry findITerm Y] getNet] ""]]
while {[llength $branches]} {
  lassign [lindex $branches 0] net gate
  set branches [lrange $branches 1 end]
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
      lappend branches [list [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend branches [list [[$inst findITerm Y] getNet] $gate]
    }
  }
}
if {[llength $band_pins] == 0 || [dict size $gate_pins] == 0} {
  utl::error FLW 966 "eco: no band registers or no clock gates found below clock_entry"
}
set band_mean [eco_mean_arrival $band_pins]
dict for {gate pins} $gate_pins {
  utl::info FLW 967 [format "eco: gate %s, %d registers at %+.1f ps from the band's mean" \
    $gate [llength $pins] [expr {[eco_mean_arrival $pins] - $band_mean}]]
}

set zone_arrivals {}
for {set zone 0} {$zone < 4} {incr zone} {
  set sum 0.0
  foreach tile [list $zone [expr {7 - $zone}]] {
    set sum [expr {$sum + [get_property [get_pins u_tile_$tile/core_clk] arrival_min_rise]}]
  }
  lappend zone_arrivals [format %.1f [expr {$sum / 2}]]
}
utl::info FLW 968 "eco: tile zones' clock pins at $zone_arrivals ps at FF"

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
# wire when the top is routed again below. An output port gets its buffer
# between its driver and the port, with the larger margin that shift mode's
# ports take (see below).
# A path that starts at a tile's output takes 2 ps more. The top reads hold
# there from the tile's early FF view, which on release-7's routed tile and
# top agreed with flat timing within 1.49 ps at every such endpoint under
# 50 ps, the view being the kinder by that much at u_final_add.held[64].
# The latest-only view that release-7 read was up to 10.6 ps kinder and
# took 25 ps here.
set hold_margin      10.0
set hold_tile_margin 12.0
set hold_port_margin 30.0
set hold_cell        BUFx2_ASAP7_75t_R

proc eco_hold_rounds {mode} {
  global hold_margin hold_tile_margin hold_port_margin hold_cell setup_margin
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    # Path ends are gone once the netlist changes, so the pins are named first.
    set endpoints {}
    set from_tiles 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_port_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      set slack [get_property $path slack]
      set margin $hold_margin
      if {[string match {u_tile_*/*} [get_full_name [get_property $path startpoint]]]} {
        set margin $hold_tile_margin
      }
      if {$slack < $margin || ($mode eq "shift" && [get_ports -quiet $name] ne "" && $slack < $hold_port_margin)} {
        lappend endpoints $name
        if {$margin > $hold_margin && $slack >= $hold_margin} {
          incr from_tiles
        }
      }
    }
    utl::info FLW 965 "eco: $mode hold round $round, $from_tiles endpoints under only the margin of paths from a tile's output"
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
        set driver NULL
        foreach term [$port_net getITerms] {
          if {[$term isOutputSignal]} {
            set driver $term
          }
        }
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
# the port misses, and flat timing chooses it over the tiles' registers as
# well (8.9 ps later at scan_out[11] in release-5), so ports take the
# larger margin. Func mode is then read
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
# already with the change itself. No clock net may be among them.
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
    if {[$net getSigType] eq "CLOCK"} {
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
