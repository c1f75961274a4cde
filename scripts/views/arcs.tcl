# ============================================================================
# arcs.tcl : port timing of the tile, flat or by its model
# ============================================================================

source [file join [file dirname [info script]] .. signoff_checks annotation.tcl]

# sta session started by check.py, which passes its inputs in the
# environment (ARCS_*). Results are printed as RESULT lines.

proc result {args} {
  puts "RESULT [join $args]"
}

# Slack of the worst path and its delay from its startpoint, or none. A
# path end lives only until the next search, so it is read at once.
proc worst_path {args} {
  set paths [find_timing_paths {*}$args]
  if {$paths eq {}} {
    return {none none}
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {abs($slack) > 1e20} {
    return {none none}
  }
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list [format %.3f $slack] [format %.3f $delay]]
}

# Arrival at an output on one edge, the latest or the earliest, or none
proc edge_arrival {port edge delay} {
  set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
  if {$paths eq {}} {
    return none
  }
  set path [lindex $paths 0]
  if {abs([get_property $path slack]) > 1e20} {
    return none
  }
  set points [get_property $path points]
  return [format %.3f [get_property [lindex $points end] arrival]]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(ARCS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ARCS_NETLIST)
link_design -no_black_boxes $::env(ARCS_TOP)

if {$::env(ARCS_SPEF) ne ""} {
  read_spef $::env(ARCS_SPEF)

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation printed no driver counts"
  }
  result unannotated [loaded_unannotated $annotation] $partial
}

read_sdc $::env(ARCS_SDC)

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The model writer sets the SDC's derates aside, so the ports are timed
# with them first, as a top would, and then without them.
foreach pass {derated nominal} {
  if {$pass eq "nominal"} {
    unset_timing_derate
  }

  foreach port [all_inputs -no_clocks] {
    set setup [worst_path -from $port -path_delay max]
    set hold [worst_path -from $port -path_delay min]
    result port $pass [get_full_name $port] input {*}$setup {*}$hold
  }
  foreach port [all_outputs] {
    set setup [worst_path -to $port -path_delay max]
    set hold [worst_path -to $port -path_delay min]
    result port $pass [get_full_name $port] output {*}$setup {*}$hold
    foreach edge {rise fall} {
      result edge $pass [get_full_name $port] $edge [edge_arrival $port $edge max] [edge_arrival $port $edge min]
    }
  }
}

# The handed-off SDCs of the tile must read without a message.
foreach sdc $::env(ARCS_HANDOFF_SDC) {
  read_sdc $sdc
  result sdc_read [file tail $sdc]
}

result end
