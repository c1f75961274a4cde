# ============================================================================
# clock_pin_slew.tcl : slew at every register clock pin of the top at TT
# ============================================================================

# A measurement for judging clock-tree changes before sign-off, not a
# check: it prints figures and never passes or fails. Sign-off's own figure
# is the one that counts. Run in openroad with
#   PROBE_DB         the top's database
#   PROBE_TILE_LIB   a Liberty view of pa_tile
# and one source of parasitics:
#   PROBE_SPEF       a SPEF of the routed top,
#   PROBE_GUIDE      the global router's guides (route.guide), or
#   PROBE_LAYER      a layer whose resistance and capacitance every clock
#                    wire gets at placement (M3 for the leaf wires).
# With PROBE_GUIDE, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and
# MIN_CLK_ROUTING_LAYER are needed as in the flow.
# On the SPEF that sign-off extracted from run top-eco-1 it gave sign-off's
# figure: 174.1 ps worst and 120 pins over 60 ps.

foreach name {PROBE_DB PROBE_TILE_LIB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts stderr "clock_pin_slew: $name is not set or not readable"
    exit 1
  }
}

set platform /opt/orfs/flow/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PROBE_TILE_LIB)
read_db $::env(PROBE_DB)
source $platform/setRC.tcl

if {[info exists ::env(PROBE_SPEF)]} {
  set source "SPEF"
  read_spef $::env(PROBE_SPEF)
} elseif {[info exists ::env(PROBE_GUIDE)]} {
  set source "global route"
  source $platform/fastroute.tcl
  read_guides $::env(PROBE_GUIDE)
  estimate_parasitics -global_routing
} elseif {[info exists ::env(PROBE_LAYER)]} {
  set source "placement, clock wires on $::env(PROBE_LAYER)"
  set_wire_rc -clock -layer $::env(PROBE_LAYER)
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
} else {
  puts stderr "clock_pin_slew: set PROBE_SPEF, PROBE_GUIDE or PROBE_LAYER"
  exit 1
}

# Slews need no constraints beyond the clocks, and the scan enable held
# low as in mode func.
create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set limit 60.0
set count 0
set over  0
set worst 0.0
set worst_pin ""
set units [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    regexp {^([^.\[/]*)} [get_full_name $pin] -> unit
    dict incr units $unit
  }
}
if {$count == 0} {
  puts stderr "clock_pin_slew: no register clock pin has a slew"
  exit 1
}
puts [format "clock_pin_slew (%s): %d clock pins, worst %.1f ps at %s, %d over %.0f ps at TT" \
  $source $count $worst $worst_pin $over $limit]
dict for {unit pins} $units {
  puts [format "  %-20s %4d over" $unit $pins]
}
exit
