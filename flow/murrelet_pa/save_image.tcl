# ============================================================================
# save_image.tcl : picture of the placed top
# ============================================================================

foreach name {PLACED_DATABASE IMAGE_FILE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 990 "save_image: $name is not set"
  }
}
read_db $::env(PLACED_DATABASE)

# Cells, macros, blockages and the M5 straps; the rails and the mesh would
# hide the cells. The picture is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
set options {}
foreach layer {M1 M2 M3 M4 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.12 {*}$options $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  utl::error FLW 991 "save_image: no image written"
}
