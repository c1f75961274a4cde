# ============================================================================
# cts_after.tcl : tile and SRAM clock spines balanced to the band tree
# ============================================================================

# The tree builder has built the band's register tree alone. The clock port
# then gets one entry buffer, and beside the band tree it feeds a spine for
# the tiles and one for the SRAMs. Delay stages in front of each spine and
# of the band tree set the three apart by the amounts below, and timing is
# repaired on the result.

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Targets at SS (ps). A tile's registers are clocked with the band's, so
# its pin leads by the tile's own insertion. An SRAM needs 50 ps of hold
# (55 with its derate) at every corner, and the band's flip-flops give it
# about 25 ps of clock to output at FF, where the tree shrinks to about 55%
# of its SS delay. A lead of 100 ps at SS keeps the SRAM inputs out of hold
# repair and also helps the SRAM output into the tiles' fd_wdata.
set ::cts_sram_lead 100.0
set balance_limit   12.0

set entry_cell BUFx16f_ASAP7_75t_L
set spine_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc cts_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# The clock port behind a net, through buffers, inverters and clock gates
proc cts_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [cts_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc cts_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cts_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 997 "cts_after: cannot create net $name"
  }
  $net setSigType CLOCK
  return $net
}

# A clock buffer at x y (dbu) from input_net to a new net, which it returns
proc cts_buffer {name master_name x y input_net} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 998 "cts_after: no $master_name in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setSourceType TIMING
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [cts_new_net ${name}_out]
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# A delay stage in front of an instance's input A, placed beside it
proc cts_delay_stage {name master_name inst} {
  set input [$inst findITerm A]
  set net   [$input getNet]
  lassign [$inst getLocation] x y
  set stage_net [cts_buffer $name $master_name $x $y $net]
  $input disconnect
  $input connect $stage_net
  return [[cts_driver $stage_net] getInst]
}

# ----------------------------------------------------------------------------
# Sinks set aside before the tree
# ----------------------------------------------------------------------------

# Each list holds the pins of tiles or SRAMs 0 to 7 by their index, and
# the tiles' clock names the port that every spine hangs on.
proc cts_sinks {entries pattern pin_name} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach entry $entries {
    lassign $entry inst_name net_name
    if {[regexp $pattern $inst_name -> index]} {
      dict set pins $index [[$block findInst $inst_name] findITerm $pin_name]
    }
  }
  return $pins
}

set tile_pins  [cts_sinks $::murrelet_tile_clocks {u_tile_([0-9]+)$} core_clk]
set sram_pins  [cts_sinks $::murrelet_sram_clocks {u_feeder_([0-9]+)[./]} clk]
set instruction_pin {}
foreach entry $::murrelet_sram_clocks {
  if {[regexp {u_seq[./]} [lindex $entry 0]]} {
    set instruction_pin [[$block findInst [lindex $entry 0]] findITerm clk]
  }
}
foreach {kind pins} [list tiles $tile_pins SRAMs $sram_pins] {
  if {[lsort -integer [dict keys $pins]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 999 "cts_after: $kind [dict keys $pins] found, 0 to 7 expected"
  }
}
if {$instruction_pin eq {}} {
  utl::error FLW 999 "cts_after: no instruction SRAM among the SRAMs set aside"
}

set clock_port [cts_clock_root [$block findNet [lindex $::murrelet_tile_clocks 0 1]]]
set port_term  [$block findBTerm $clock_port]
set port_net   [$port_term getNet]

# ----------------------------------------------------------------------------
# Entry buffer
# ----------------------------------------------------------------------------

# The port is driven like any input and reaches the band only after the
# channel, so it gets one strong load at the band's edge below it.
set band_top {}
for {set zone 0} {$zone < 4} {incr zone} {
  lassign [cts_centre [dict get $tile_pins [expr {7 - $zone}]]] x y
  set band_top [expr {$band_top eq {} ? $y : min($band_top, $y)}]
}
set port_box [[lindex [$port_term getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set band_loads {}
foreach term [$port_net getITerms] {
  if {[$term isInputSignal]} {
    lappend band_loads $term
  }
}
set entry_net [cts_buffer clock_entry $entry_cell $port_x [expr {$band_top - 2 * $micron}] $port_net]

foreach term $band_loads {
  $term disconnect
  $term connect $entry_net
}

# The band tree's roots stay on the entry net until the band needs delay.
set band_input NULL

# ----------------------------------------------------------------------------
# Spines
# ----------------------------------------------------------------------------

# Tile p and tile 7 - p face each other across the band with their clock
# pins a few um apart in x, and so do their SRAMs across the lane at the
# zone's centre. One buffer between each pair serves a column zone. The
# zones hang in pairs on a west and an east buffer, and those on a root
# between them, so every pin is reached through the same three buffers and
# equal lengths of wire. Spines run 10 um below the top tile row, above the
# keep-out and the instruction SRAM, on the side where the clock enters.
proc cts_spine {name cell pins input_net spine_y} {
  set zone_points {}
  for {set zone 0} {$zone < 4} {incr zone} {
    lassign [cts_centre [dict get $pins $zone]] low_x low_y
    lassign [cts_centre [dict get $pins [expr {7 - $zone}]]] high_x high_y
    lappend zone_points [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
  }
  set west_x [expr {([lindex $zone_points 0 0] + [lindex $zone_points 1 0]) / 2}]
  set east_x [expr {([lindex $zone_points 2 0] + [lindex $zone_points 3 0]) / 2}]
  set root_x [expr {($west_x + $east_x) / 2}]

  set root_net  [cts_buffer ${name}_root $cell $root_x $spine_y $input_net]
  set side_nets [list \
    [cts_buffer ${name}_west $cell $west_x $spine_y $root_net] \
    [cts_buffer ${name}_east $cell $east_x $spine_y $root_net]]
  for {set zone 0} {$zone < 4} {incr zone} {
    lassign [lindex $zone_points $zone] zone_x zone_y
    set zone_net [cts_buffer ${name}_zone_$zone $cell $zone_x $zone_y [lindex $side_nets [expr {$zone / 2}]]]
    foreach index [list $zone [expr {7 - $zone}]] {
      set pin [dict get $pins $index]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $zone_net
    }
  }
  return [list [[ord::get_db_block] findInst ${name}_root] $root_net]
}

set spine_y [expr {$band_top - 10 * $micron}]
lassign [cts_spine tile_spine $spine_cell $tile_pins $entry_net $spine_y] tile_input
lassign [cts_spine sram_spine $spine_cell $sram_pins $entry_net $spine_y] sram_input sram_root_net

# The instruction SRAM sits beside the SRAM spine's root and takes the same
# two further buffers as the buffer SRAMs, placed next to its pin.
lassign [cts_centre $instruction_pin] pin_x pin_y
set instruction_net [cts_buffer sram_spine_instruction_0 $spine_cell $pin_x $pin_y $sram_root_net]
set instruction_net [cts_buffer sram_spine_instruction_1 $spine_cell $pin_x $pin_y $instruction_net]
$instruction_pin connect $instruction_net

utl::info FLW 989 "cts_after: entry buffer and two spines of 7 buffers on $clock_port"

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# A tile's registers are clocked after its pin by the mean of the minimum
# and maximum insertion that its slow Liberty gives.
if {![info exists ::env(PA_TILE_SLOW_LIB)] || ![file readable $::env(PA_TILE_SLOW_LIB)]} {
  utl::error FLW 988 "cts_after: PA_TILE_SLOW_LIB is not set or not readable"
}
set liberty_file [open $::env(PA_TILE_SLOW_LIB)]
set liberty [read $liberty_file]
close $liberty_file
set clock_start [string first {pin("core_clk")} $liberty]
set clock_pin [string range $liberty $clock_start [expr {$clock_start + 2000}]]
set insertion {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;"
  append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {$clock_start < 0 || ![regexp $pattern $clock_pin -> value]} {
    utl::error FLW 988 "cts_after: no ${kind}_clock_tree_path of core_clk in $::env(PA_TILE_SLOW_LIB)"
  }
  lappend insertion $value
}
set ::cts_tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

# ORFS sources this file inside a procedure, so the values that the
# procedures below share live in the global namespace.

# Clock pins of the band's registers on the port's clock and of the spines'
# sinks. Names keep odb's escaped brackets, which the timer reads literally.
set ::cts_register_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set term [$inst findITerm CLK]
  if {[$term getNet] ne "NULL" && [cts_clock_root [$term getNet]] eq $clock_port} {
    lappend ::cts_register_pins "[$inst getName]/CLK"
  }
}
set ::cts_tile_names {}
foreach pin [dict values $tile_pins] {
  lappend ::cts_tile_names "[[$pin getInst] getName]/core_clk"
}
set ::cts_sram_names {}
foreach pin [concat [dict values $sram_pins] [list $instruction_pin]] {
  lappend ::cts_sram_names "[[$pin getInst] getName]/clk"
}

proc cts_mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# How far each spine's sinks are clocked before their targets (ps)
proc cts_offsets {} {
  detailed_placement
  estimate_parasitics -placement
  set band [cts_mean_arrival $::cts_register_pins]
  return [list $band \
    [expr {$band - $::cts_tile_insertion - [cts_mean_arrival $::cts_tile_names]}] \
    [expr {$band - $::cts_sram_lead - [cts_mean_arrival $::cts_sram_names]}]]
}

# ----------------------------------------------------------------------------
# Leaf drivers beside their registers
# ----------------------------------------------------------------------------

# The tree builder leaves some leaf buffers of a gated branch at the branch
# point, up to 27 um from their registers, and the leaf wire then runs on
# the low layers. Such a wire gave 174 ps of clock-pin slew at TT, against
# 60. Each buffer whose loads are registers moves to the median of their
# clock pins, and its dummy loads with it, so that the longer wire is the
# one above it, which drives a few buffer inputs on the clock layers.
set leaf_reach [expr {round(4.0 * $micron)}]
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![string match {clkbuf_*} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set dummies {}
  set leaf 1
  foreach term [[$output getNet] getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set load [$term getInst]
    if {[string match {clkload*} [$load getName]]} {
      lappend dummies $load
    } elseif {[[$load getMaster] isSequential]} {
      lassign [cts_centre $term] x y
      lappend xs $x
      lappend ys $y
    } else {
      set leaf 0
    }
  }
  if {!$leaf || [llength $xs] == 0} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set box [$inst getBBox]
  set here_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set here_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $here_x) + abs($y - $here_y) <= $leaf_reach} {
    continue
  }
  foreach moving [concat [list $inst] $dummies] {
    set moving_box [$moving getBBox]
    $moving setLocation [expr {$x - [$moving_box getDX] / 2}] [expr {$y - [$moving_box getDY] / 2}]
    $moving setPlacementStatus PLACED
  }
  incr leaves_moved
}
utl::info FLW 983 "cts_after: $leaves_moved leaf buffers moved to their registers"

# A register that the tree builder hung on an upper net of the tree, more
# than 20 um from that net's driver, gets a buffer of its own beside it,
# shared with the registers of that net within 20 um of it. Two reset
# registers beside the tiles hung so on a net that spans 120 um, and
# reached 131 ps of slew at TT at placement. A leaf's register more than
# 30 um from its moved driver gets a buffer too, fed like the leaf's own:
# in run top-route-4 two load skid registers sat 90 um from the other five
# of their leaf and reached 79 ps of clock-pin slew at TT, against 60.
# The nets looked at are those of the tree builder's buffers and of every
# other buffer, such as the wire-length buffers that its net repair adds
# (wire*, max_length*), and only register clock pins count as loads: in
# release-4 a reset register hung 129 um from such a buffer and reached
# 241.8 ps at TT, since this step then saw only clkbuf_* nets.
set far_reach      [expr {round(20.0 * $micron)}]
set leaf_far_reach [expr {round(30.0 * $micron)}]
set far_buffers 0
set far_buffer_names {}
foreach inst [$block getInsts] {
  if {![string match {clkbuf_*} [$inst getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  lassign [cts_centre $output] driver_x driver_y
  set registers {}
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set load [$term getInst]
    if {[[$load getMaster] isSequential] && [[$term getMTerm] getName] eq "CLK"} {
      lappend registers [list $term {*}[cts_centre $term]]
    } elseif {![string match {clkload*} [$load getName]]} {
      set leaf 0
    }
  }
  # A leaf's far registers take their buffer from the leaf's input net, so
  # that they pass as many stages as the rest of the leaf.
  set reach [expr {$leaf ? $leaf_far_reach : $far_reach}]
  set source_net [expr {$leaf ? [[$inst findITerm A] getNet] : $net}]
  set far {}
  foreach entry $registers {
    lassign $entry term x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $entry
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry term x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $far_reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set xs [lsort -integer [lmap entry $group {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $group {lindex $entry 2}]]
    set middle [expr {[llength $group] / 2}]
    set far_net [cts_buffer far_sink_buffer_$far_buffers $spine_cell \
      [lindex $xs $middle] [lindex $ys $middle] $source_net]
    foreach entry $group {
      set term [lindex $entry 0]
      $term disconnect
      $term connect $far_net
    }
    lappend far_buffer_names far_sink_buffer_$far_buffers
    incr far_buffers
  }
}
utl::info FLW 993 "cts_after: $far_buffers buffers beside registers far from their net's driver"

# Each such buffer is then brought within half the port-skew limit of the
# mean clock arrival of the registers on its clock. A buffer fed from an
# upper net is clocked as many stages early as that net lies above the
# leaves: in release-5, u_st_stream.read_copy[9], a register of the st_data
# outputs, hung on the level-2 net clknet_2_0_0 and was clocked 59 ps
# before the mean at placement (far_sink_buffer_6) and 63.2 ps before the
# port registers' mean at sign-off, against a port-skew limit of 46.9. An
# early buffer gets a delay stage in front of it; a late one, whose feed
# runs far from a leaf input net, takes its input from one net further up,
# once. One step a buffer each round. The limit is not tighter, since the
# leaves of the st_data registers are clocked about 40 ps early by the
# tree builder, and those outputs' setup, with 10 to 20 ps to spare in
# release-5, rests on that.
set far_balance_limit 24.0
proc cts_root_means {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set term [$inst findITerm CLK]
    if {[$term getNet] eq "NULL"} {
      continue
    }
    set root [cts_clock_root [$term getNet]]
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$root eq "" || $arrival eq ""} {
      continue
    }
    dict lappend sums $root $arrival
  }
  set means [dict create]
  dict for {root values} $sums {
    dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
proc cts_far_offset {inst means} {
  set net [[$inst findITerm Y] getNet]
  set arrivals {}
  foreach term [$net getITerms] {
    # Clock gates are clocked a gate's branch ahead of their registers
    if {[$term isInputSignal] && [regexp {^(SDFH|DLL)} [[[$term getInst] getMaster] getName]] &&
        [[$term getMTerm] getName] eq "CLK"} {
      set arrival [get_property [get_pins "[[$term getInst] getName]/CLK"] arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set root [cts_clock_root $net]
  if {![llength $arrivals] || ![dict exists $means $root]} {
    return 0.0
  }
  return [expr {[dict get $means $root] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set far_stages 0
set far_raised 0
set far_moved {}
for {set round 0} {$round < 6} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set means [cts_root_means]
  set acted 0
  foreach name $far_buffer_names {
    set inst [$block findInst $name]
    set offset [cts_far_offset $inst $means]
    if {$offset > $far_balance_limit} {
      cts_delay_stage ${name}_delay_$round $delay_cell $inst
      incr far_stages
      incr acted
    } elseif {$offset < -$far_balance_limit && $name ni $far_moved} {
      lappend far_moved $name
      set input [$inst findITerm A]
      set feed [cts_driver [$input getNet]]
      if {$feed eq "NULL" || [[$feed getInst] findITerm A] eq "NULL" ||
          ![regexp {^BUF} [[[$feed getInst] getMaster] getName]]} {
        continue
      }
      set upper [[[$feed getInst] findITerm A] getNet]
      $input disconnect
      $input connect $upper
      incr far_raised
      incr acted
    }
  }
  if {!$acted} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
set means [cts_root_means]
set far_worst 0.0
foreach name $far_buffer_names {
  set offset [cts_far_offset [$block findInst $name] $means]
  if {abs($offset) > abs($far_worst)} {
    set far_worst $offset
  }
}
utl::info FLW 982 [format "cts_after: %d delay stages and %d raised feeds on far-register buffers; worst %.1f ps from its clock's mean" \
  $far_stages $far_raised $far_worst]

# A spine that is early gets a stage in front of its root. When a spine is
# late, the band tree gets a stage instead. One stage at a time, until both
# spines are within the limit.
set stages [dict create band 0 tile 0 sram 0]
lassign [cts_offsets] band tile_offset sram_offset
utl::info FLW 987 [format "cts_after: band registers at %.1f ps, tile and SRAM spines early by %.1f and %.1f ps" \
  $band $tile_offset $sram_offset]
while {abs($tile_offset) > $balance_limit || abs($sram_offset) > $balance_limit} {
  if {[dict get $stages band] + [dict get $stages tile] + [dict get $stages sram] >= 60} {
    utl::warn FLW 986 [format "cts_after: tile and SRAM spines still early by %.1f and %.1f ps after 60 stages" \
      $tile_offset $sram_offset]
    break
  }
  if {min($tile_offset, $sram_offset) < -$balance_limit} {
    set side band
    if {$band_input eq "NULL"} {
      set band_net [cts_buffer band_tree_delay_0 $delay_cell $port_x [expr {$band_top - 2 * $micron}] $entry_net]
      foreach term $band_loads {
        $term disconnect
        $term connect $band_net
      }
      set band_input [[cts_driver $band_net] getInst]
    } else {
      set band_input [cts_delay_stage band_tree_delay_[dict get $stages band] $delay_cell $band_input]
    }
  } elseif {$tile_offset > $balance_limit} {
    set side tile
    set tile_input [cts_delay_stage tile_spine_delay_[dict get $stages tile] $delay_cell $tile_input]
  } else {
    set side sram
    set sram_input [cts_delay_stage sram_spine_delay_[dict get $stages sram] $delay_cell $sram_input]
  }
  dict incr stages $side
  lassign [cts_offsets] band tile_offset sram_offset
}

global_connect
lassign [cts_offsets] band tile_offset sram_offset
utl::info FLW 985 [format "cts_after: delay stages %s; band registers at %.1f ps, tile and SRAM spines early by %.1f and %.1f ps" \
  $stages $band $tile_offset $sram_offset]

# ----------------------------------------------------------------------------
# Buffer SRAMs
# ----------------------------------------------------------------------------

# The buffer SRAMs' read data reaches the tiles' fd_wdata pins with over
# 250 ps to spare, while their write data from the load stream missed setup
# by 23 ps at global route in run top-route-4. They therefore take a lead of
# 70 ps, by delay stages in front of the spine's west and east buffers, one
# on each side a round. The instruction SRAM, whose read path into the
# sequencer had under 5 ps, keeps 100 ps.
set ::cts_buffer_sram_lead 70.0
set ::cts_buffer_sram_names {}
foreach pin [dict values $sram_pins] {
  lappend ::cts_buffer_sram_names "[[$pin getInst] getName]/clk"
}
proc cts_buffer_sram_offset {} {
  detailed_placement
  estimate_parasitics -placement
  return [expr {[cts_mean_arrival $::cts_register_pins] - $::cts_buffer_sram_lead -
                [cts_mean_arrival $::cts_buffer_sram_names]}]
}
set side_inputs [dict create west [$block findInst sram_spine_west] east [$block findInst sram_spine_east]]
set buffer_stages 0
for {set round 0} {$round < 4} {incr round} {
  set offset [cts_buffer_sram_offset]
  if {$offset <= $balance_limit / 2} {
    break
  }
  dict for {side inst} $side_inputs {
    dict set side_inputs $side [cts_delay_stage sram_spine_${side}_delay_$round $delay_cell $inst]
    incr buffer_stages
  }
}
global_connect
utl::info FLW 984 [format "cts_after: %d delay stages on the buffer SRAMs' side buffers; buffer SRAMs early by %.1f ps against a lead of %.0f, instruction SRAM at %.1f ps" \
  $buffer_stages [cts_buffer_sram_offset] $::cts_buffer_sram_lead \
  [get_property [get_pins "[[$instruction_pin getInst] getName]/clk"] arrival_max_rise]]

source [file join [file dirname [info script]] .. common cts_repair.tcl]
