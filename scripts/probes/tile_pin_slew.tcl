# ============================================================================
# tile_pin_slew.tcl : transition at the tiles' pins on the routed top
# ============================================================================

# A measurement for writing the tile's views, not a check: it prints
# figures and never passes or fails. For each tile it gives the transition
# at its clock pin (rising and falling), their mean over the eight tiles,
# and the worst transition at the tiles' data inputs with the count above
# 50 ps. Run in openroad with
#   PROBE_CORNER     SS, TT or FF
#   PROBE_DB         the top's routed database
#   PROBE_SPEF       sign-off's extraction of it at that corner
#   PROBE_TILE_LIB   the tile's Liberty view of that corner
# On release-4's top it gave clock pins of 38 to 56 ps at SS, 33 to 46 at
# TT and 32 to 42 at FF, and data inputs up to 223 ps at SS.

foreach name {PROBE_CORNER PROBE_DB PROBE_SPEF PROBE_TILE_LIB} {
  if {![info exists ::env($name)]} {
    puts stderr "tile_pin_slew: $name is not set"
    exit 1
  }
}
foreach name {PROBE_DB PROBE_SPEF PROBE_TILE_LIB} {
  if {![file readable $::env($name)]} {
    puts stderr "tile_pin_slew: $name names no readable file"
    exit 1
  }
}
set corner $::env(PROBE_CORNER)
if {$corner ni {SS TT FF}} {
  puts stderr "tile_pin_slew: PROBE_CORNER is $corner, not SS, TT or FF"
  exit 1
}

set platform /opt/orfs/flow/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PROBE_TILE_LIB)
read_db $::env(PROBE_DB)
read_spef $::env(PROBE_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc [file join [file dirname [info script]] .. .. constraints murrelet_pa.sdc]

set sum 0.0
set count 0
foreach pin [get_pins u_tile_*/core_clk] {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts [format "tile_pin_slew: %-18s rise %6.1f ps  fall %6.1f ps" [get_full_name $pin] $rise $fall]
  set sum [expr {$sum + $rise + $fall}]
  incr count 2
}
if {$count != 16} {
  puts stderr "tile_pin_slew: [expr {$count / 2}] tile clock pins found, 8 expected"
  exit 1
}
puts [format "tile_pin_slew: clock pins at %s, mean %.1f ps" $corner [expr {$sum / $count}]]

set worst 0.0
set worst_pin ""
set over 0
set inputs 0
foreach pin [get_pins u_tile_*/*] {
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "core_clk"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  incr inputs
  if {$slew > 50.0} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "tile_pin_slew: %d data inputs at %s, worst %.1f ps at %s, %d above 50 ps" \
  $inputs $corner $worst $worst_pin $over]
