# ============================================================================
# view_timing.tcl : top timed on the tiles' Liberty views
# ============================================================================

source [file join [file dirname [info script]] annotation.tcl]
source [file join [file dirname [info script]] tile_endpoints.tcl]

proc result {args} {
  puts "RESULT [join $args]"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_liberty $::env(VIEW_TILE_LIBERTY)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes murrelet_pa

for {set index 0} {$index < 8} {incr index} {
  set tile [get_cells -quiet u_tile_$index]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "pa_tile" \
        || [get_property $tile is_hierarchical]} {
    error "u_tile_$index is not an instance of the tile's Liberty cell"
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation printed no driver counts"
  }
  result unannotated [loaded_unannotated $annotation] $partial
} else {
  result unannotated none none
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)

# ----------------------------------------------------------------------------
# Endpoints behind the tiles' outputs
# ----------------------------------------------------------------------------

tile_output_endpoints $::env(FLAT_ENDPOINT_LIMIT)

result end
