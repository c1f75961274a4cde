# ============================================================================
# tile_endpoints.tcl : top endpoints behind the tiles' outputs
# ============================================================================

# Worst path to each endpoint of the top through a tile's output, on each
# side, where its slack is under that side's limit (hold, then setup). The
# tiles may be linked flat or as their Liberty cell, and the same query
# serves both. Endpoints inside a tile are left out, because the two
# readings name them differently.
proc tile_output_endpoints {limits} {
  set outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
  result tile_outputs [llength $outputs]
  foreach side {min max} limit $limits {
    set count 0
    foreach path [find_timing_paths -through $outputs -path_delay $side -slack_max $limit \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      if {[string match u_tile_* $name]} {
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      result endpoint $side $name [format %.2f [get_property $path slack]] [format %.2f $arrival] $start
      incr count
    }
    result endpoints $side $count
  }
}
