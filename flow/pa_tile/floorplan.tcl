# ============================================================================
# floorplan.tcl : pa_tile pin placement from the data flow
# ============================================================================

# The north edge faces the band. Feeder row pins sit above their PE column,
# the broadcast and sum pins in the middle, and the shift and scan pins on
# the west and east edges, where the neighbouring tiles are.

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# Every pin is reported as moved, since it reaches inward from the edge.
suppress_message PPL 70

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($micron)}]
set core_right  [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top    [expr {[$core yMax] / double($micron)}]
set die         [$block getDieArea]
set die_right   [expr {[$die xMax] / double($micron)}]
set die_top     [expr {[$die yMax] / double($micron)}]

set north_layer M5
set side_layer  M4
set pe_count    64
set chain_count 8

# Pins stand four tracks apart so that each keeps a free track on both sides.
lassign [[$block findTrackGrid [$tech findLayer $north_layer]] getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($micron)}]
set track        [expr {$track_step / double($micron)}]
set pin_pitch    [expr {4 * $track}]
set pe_pitch     [expr {($core_right - $core_left) / $pe_count}]

proc ports {block pattern} {
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]] && [$term getSigType] eq "SIGNAL"} {
      lappend names [$term getName]
    }
  }
  if {$names eq {}} {
    utl::error FLW 920 "floorplan: no port matches $pattern"
  }
  return $names
}

proc bit_index {name} {
  if {![regexp {\[([0-9]+)\]$} $name -> index]} {
    utl::error FLW 921 "floorplan: $name is not a bus bit"
  }
  return $index
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Wanted positions: each feeder pin beside its column centre, and the middle
# group centred on the tile in port order.
set wanted {}
foreach name [ports $block fd_wdata*] {
  set centre [expr {$core_left + ([bit_index $name] + 0.5) * $pe_pitch}]
  lappend wanted [list $name [expr {$centre - $pin_pitch / 2}]]
}
foreach name [ports $block fd_rdata*] {
  set centre [expr {$core_left + ([bit_index $name] + 0.5) * $pe_pitch}]
  lappend wanted [list $name [expr {$centre + $pin_pitch / 2}]]
}

set middle {}
foreach pattern {ins_* rst scan_en core_clk acc_valid acc_sum*} {
  lappend middle {*}[ports $block $pattern]
}
set middle_left [expr {($core_left + $core_right) / 2 - ([llength $middle] - 1) * $pin_pitch / 2}]
foreach name $middle {
  lappend wanted [list $name $middle_left]
  set middle_left [expr {$middle_left + $pin_pitch}]
}

# Legalize along the edge: pins keep their order and the pitch, and each run
# of touching pins sits at the mean of its wanted positions.
set wanted [lsort -real -index 1 $wanted]
set runs {}
foreach entry $wanted {
  lassign $entry name position
  set run [list [list $name] $position]
  while {[llength $runs] > 0} {
    lassign [lindex $runs end] last_names last_start
    lassign $run names start
    if {$last_start + [llength $last_names] * $pin_pitch <= $start} {
      break
    }
    set all_names [concat $last_names $names]
    set start [expr {($last_start * [llength $last_names] + ($start - [llength $last_names] * $pin_pitch) * [llength $names]) / [llength $all_names]}]
    set run [list $all_names $start]
    set runs [lrange $runs 0 end-1]
  }
  lappend runs $run
}

foreach run $runs {
  lassign $run names start
  set start [expr {min(max($start, $core_left), $core_right - ([llength $names] - 1) * $pin_pitch)}]
  set start [expr {$track_origin + round(($start - $track_origin) / $track) * $track}]
  foreach name $names {
    set x $start
    place_pin -pin_name $name -layer $north_layer -location [list $x $die_top] -force_to_die_boundary
    set start [expr {$start + $pin_pitch}]
  }
}

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# Scan chain c runs through the c-th stripe of flops from the south, so its
# pins sit at the middle of that stripe on both edges.
set stripe [expr {($core_top - $core_bottom) / $chain_count}]
foreach name [ports $block scan_in*] {
  set y [expr {$core_bottom + ([bit_index $name] + 0.5) * $stripe}]
  place_pin -pin_name $name -layer $side_layer -location [list 0 $y] -force_to_die_boundary
}
foreach name [ports $block scan_out*] {
  set y [expr {$core_bottom + ([bit_index $name] + 0.5) * $stripe}]
  place_pin -pin_name $name -layer $side_layer -location [list $die_right $y] -force_to_die_boundary
}

# Shift pins near the band side, where PE 0 and PE 63 read their rows.
set shift_y [expr {$core_top - 2.0}]
place_pin -pin_name sh_west_in  -layer $side_layer -location [list 0 $shift_y] -force_to_die_boundary
place_pin -pin_name sh_west_out -layer $side_layer -location [list 0 [expr {$shift_y - $pin_pitch}]] -force_to_die_boundary
place_pin -pin_name sh_east_in  -layer $side_layer -location [list $die_right $shift_y] -force_to_die_boundary
place_pin -pin_name sh_east_out -layer $side_layer -location [list $die_right [expr {$shift_y - $pin_pitch}]] -force_to_die_boundary

# Every signal port must now be placed
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      utl::error FLW 922 "floorplan: port [$term getName] was left unplaced"
    }
  }
  if {[llength [$term getBPins]] == 0} {
    utl::error FLW 923 "floorplan: port [$term getName] has no pin"
  }
}
