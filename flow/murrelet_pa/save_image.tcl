# ============================================================================
# save_image.tcl : picture of the placed or routed top
# ============================================================================

foreach name {IMAGE_DATABASE IMAGE_FILE IMAGE_HIDDEN_LAYERS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 990 "save_image: $name is not set"
  }
}
read_db $::env(IMAGE_DATABASE)

# Layers that would hide the cells or wires are left out. The picture is
# drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
set options {}
foreach layer $::env(IMAGE_HIDDEN_LAYERS) {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.12 {*}$options $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  utl::error FLW 991 "save_image: no image written"
}
