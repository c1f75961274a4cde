# ============================================================================
# save_image.tcl : picture of a placed block with its register groups
# ============================================================================

# Run as openroad -gui with CHECK_DATABASE and IMAGE_FILE set. The register
# groups are found by the names that synthesis keeps on flip-flops.

read_db $::env(CHECK_DATABASE)

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Register groups
set group 0
foreach pattern {register_file.* decode* pe* tree* accumulator* scan_lockup*} {
  select -type Inst -name $pattern -highlight $group
  incr group
}

# The view is given as an area, since an offscreen window has no size to fit.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 560 $::env(IMAGE_FILE)
