# ============================================================================
# footprint.tcl : murrelet_pa macros, rows, blockages and pins
# ============================================================================

# Sourced by the floorplan step once the rows exist. The positions come from
# the plan that floorplan.py writes, and every macro is found by its master
# and the instance it belongs to.

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macro_role {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "pa_tile" && [regexp {(?:^|[./])u_tile_([0-9]+)$} $name -> index]} {
    return [list tile $index]
  }
  if {$master eq "fakeram_256x64" && [regexp {(?:^|[./])u_feeder_([0-9]+)[./]} $name -> index]} {
    return [list buffer_sram $index]
  }
  if {$master eq "fakeram_256x64" && [regexp {(?:^|[./])u_seq[./]} $name]} {
    return [list instruction_sram -]
  }
  utl::error FLW 950 "footprint: macro $name ($master) has no place in the plan"
}

set planned [dict create]
foreach {role index x y orient} $macro_plan {
  dict set planned "$role $index" [list $x $y $orient]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key [macro_role $inst]
  if {![dict exists $planned $key]} {
    utl::error FLW 951 "footprint: no position for $key ([$inst getName])"
  }
  if {[dict exists $placed $key]} {
    utl::error FLW 952 "footprint: $key matches both [dict get $placed $key] and [$inst getName]"
  }
  lassign [dict get $planned $key] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  dict set placed $key [$inst getName]
}

foreach key [dict keys $planned] {
  if {![dict exists $placed $key]} {
    utl::error FLW 953 "footprint: the plan's $key matches no instance"
  }
}
utl::info FLW 954 "footprint: [dict size $placed] macros placed"

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Standard cells live only in the band. Rows elsewhere go, and rows that
# cross the keep-out are split around it.
set row_bottom [to_dbu [expr {$band_bottom + $sram_halo}]]
set row_top    [to_dbu [expr {$band_top - $sram_halo}]]
lassign [lmap value $keep_out {to_dbu $value}] keep_left keep_bottom keep_right keep_top

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_bottom || [$box yMax] > $row_top} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] <= $keep_bottom || [$box yMin] >= $keep_top} {
    continue
  }
  set site      [$row getSite]
  set site_step [$row getSpacing]
  set name      [$row getName]
  set orient    [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set left_sites  [expr {($keep_left - $row_x) / $site_step}]
  set right_x     [expr {$row_x + (($keep_right - $row_x + $site_step - 1) / $site_step) * $site_step}]
  set right_sites [expr {([$box xMax] - $right_x) / $site_step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_step
  odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_step
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Channels hold no cells, so the AHB wires and the links between tiles cross
# them unbuffered. Each lies between two placed tiles of a row.
foreach row {{0 1 2 3} {7 6 5 4}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [[$block findInst [dict get $placed "tile $west"]] getBBox]
    set east_box [[$block findInst [dict get $placed "tile $east"]] getBBox]
    create_blockage -region [lmap value [list [$west_box xMax] [$west_box yMin] \
      [$east_box xMin] [$west_box yMax]] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  }
}

# The monitor takes no cells and no signal wire on any layer.
create_blockage -region $keep_out
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keep_left $keep_bottom $keep_right $keep_top
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
