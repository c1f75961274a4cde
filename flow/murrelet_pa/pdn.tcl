# ============================================================================
# pdn.tcl : murrelet_pa power grid, M1 rails to the M9 bump mesh
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps land on the M9 straps, which are the top's supply pins. M9 and M8
# carry only the mesh. M7 straps cross the whole die, so over each tile they
# reach its M6 supply pins and in the band they feed the M6 and M5 straps of
# the standard cells and SRAMs.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

# ----------------------------------------------------------------------------
# Band rails and straps
# ----------------------------------------------------------------------------

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# ----------------------------------------------------------------------------
# Mesh
# ----------------------------------------------------------------------------

# Each net's straps repeat every 8.64 um on M7 and 10.8 um on M8 and M9, so a
# 16 um bump pad always covers at least one M9 strap of its own net.
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16 \
  -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7 \
  -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7 \
  -extend_to_boundary

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# V6 cuts stand 34 nm apart by default, and the rule deck wants 45.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
# V8 arrays at the default pitch break the GDS rules for wide wires.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Tiles: their M6 supply pins meet the M7 straps above them.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells pa_tile
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078

# SRAMs: the M4 supply pins meet the band's M5 straps.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
