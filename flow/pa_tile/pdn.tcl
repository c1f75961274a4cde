# ============================================================================
# pdn.tcl : pa_tile power grid, M1 rails to M6 pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the tile's supply pins, which the top joins through its
# M7 straps. Across the short spans of one tile the rails and straps drop far
# less than the tile's 0.5% share, so the straps are kept sparse to leave M5
# and M6 tracks to the register-file columns.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# Vias
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
