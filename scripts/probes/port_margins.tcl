# ============================================================================
# port_margins.tcl : worst slack of each port group at one corner and mode
# ============================================================================

# sta session started by port_margins.py, which passes its inputs in the
# environment (PORTS_*). Each group is a name, a direction and a list of
# port patterns in PORTS_GROUPS, one group per line. Results are printed as
# RESULT lines; a group without a timed path prints "none".

source [file join [file dirname [info script]] ../signoff_checks/annotation.tcl]

proc result {args} {
  puts "RESULT [join $args]"
}

foreach library $::env(PORTS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(PORTS_NETLIST)
link_design -no_black_boxes $::env(PORTS_DESIGN)
read_spef $::env(PORTS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation printed no driver counts"
}
result unannotated [loaded_unannotated $annotation]

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(PORTS_MODE)
read_sdc $::env(PORTS_SDC)

foreach line [split [string trim $::env(PORTS_GROUPS)] \n] {
  set name      [lindex $line 0]
  set direction [lindex $line 1]
  set patterns  [lrange $line 2 end]
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "group $name matches no port"
  }
  foreach delay {max min} {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set worst ""
    set where ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where "[get_full_name [[$end path] pin]]"
      }
    }
    if {$worst eq ""} {
      result group $name $delay none
    } else {
      result group $name $delay [format %.2f $worst] $where
    }
  }
}
result end
