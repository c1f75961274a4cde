# ============================================================================
# flat_timing.tcl : one corner and mode of the flat timing run
# ============================================================================

source [file join [file dirname [info script]] annotation.tcl]
source [file join [file dirname [info script]] tile_endpoints.tcl]

# sta session started by flat_timing.py, which passes its inputs in the
# environment (FLAT_*). Results are printed as RESULT lines.

proc result {args} {
  puts "RESULT [join $args]"
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design -no_black_boxes murrelet_pa

for {set index 0} {$index < 8} {incr index} {
  set tile [get_cells -quiet u_tile_$index]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "pa_tile" \
        || ![get_property $tile is_hierarchical]} {
    error "u_tile_$index is not a linked instance of the tile's netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_tile_$index $::env(FLAT_TILE_SPEF)
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts [join [lrange [split $annotation \n] 0 40] \n]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation printed no driver counts"
  }
  result unannotated [loaded_unannotated $annotation] $partial
} else {
  result unannotated none none
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)

# The SDC's func-mode false path to the tiles' scan_in pins names the
# tiles' boundary, where sign-off reads the tiles' views. In the flat
# netlist those are hierarchical pins, which end no path, so the same
# exception is given here through them.
if {$::env(FLAT_MODE) eq "func"} {
  set tile_scan_inputs [get_pins -quiet u_tile_*/scan_in*]
  if {[llength $tile_scan_inputs] != 64} {
    error "[llength $tile_scan_inputs] tile scan_in pins found, 64 expected"
  }
  set_false_path -setup -through $tile_scan_inputs
}

# unclocked registers and combinational loops
set problems [sta::check_timing_cmd 0 0 0 1 0 1 0]
foreach problem $problems {
  puts [lindex $problem 0]
  foreach object [lrange $problem 1 20] {
    puts "  $object"
  }
}
result problems [llength $problems]

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

result setup [slack_text [worst_slack -max]] [format %.2f [total_negative_slack -max]]
result hold [slack_text [worst_slack -min]] [format %.2f [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

# ----------------------------------------------------------------------------
# Paths between tiles
# ----------------------------------------------------------------------------

# Leaf drivers or loads of a port net inside one tile. A wire between two
# tiles crosses both hierarchical pins in one timing edge, and OpenSTA then
# matches only one of two -through hierarchical pins, so the leaf pins on
# either side name the path instead.
proc tile_pins {net_name side} {
  set scope [lindex [split $net_name /] 0]
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    return {}
  }
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![string match $scope/* [get_full_name $pin]]} {
      continue
    }
    if {($side eq "driver" && [$pin is_driver]) || ($side eq "load" && [$pin is_load])} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc tile_path {name from to} {
  set drivers [tile_pins $from driver]
  set loads [tile_pins $to load]
  if {$drivers eq {} || $loads eq {}} {
    result path $name none none
    return
  }
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -through $drivers -through $loads -path_delay $side]
    if {$paths eq {}} {
      lappend slacks none
    } else {
      lappend slacks [slack_text [get_property [lindex $paths 0] slack]]
    }
  }
  result path $name {*}$slacks
  return [list $drivers $loads]
}

if {$::env(FLAT_MODE) eq "func"} {
  for {set west 0} {$west < 7} {incr west} {
    set east [expr {$west + 1}]
    set link [tile_path shift_${west}_$east u_tile_$west/sh_east_out u_tile_$east/sh_west_in]
    tile_path shift_${east}_$west u_tile_$east/sh_west_out u_tile_$west/sh_east_in

    if {$west == 3 && $link ne {}} {
      report_checks -through [lindex $link 0] -through [lindex $link 1] -path_delay min_max \
        -format full_clock_expanded -fields {slew cap input_pins}
    }
  }
} else {
  foreach {from to} {0 1 1 2 2 3 4 5 5 6 6 7} {
    for {set chain 0} {$chain < 8} {incr chain} {
      tile_path scan_${from}_${to}_$chain "u_tile_$from/scan_out\[$chain\]" "u_tile_$to/scan_in\[$chain\]"
    }
  }
}

# ----------------------------------------------------------------------------
# Endpoints behind the tiles' outputs
# ----------------------------------------------------------------------------

tile_output_endpoints $::env(FLAT_ENDPOINT_LIMIT)

result end
