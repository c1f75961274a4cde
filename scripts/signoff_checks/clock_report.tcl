# ============================================================================
# clock_report.tcl : clock arrivals of one level at one corner
# ============================================================================

source [file join [file dirname [info script]] annotation.tcl]

# sta session started by clock_report.py, which passes its inputs in the
# environment (CLOCK_*). Results are printed as RESULT lines.

proc result {args} {
  puts "RESULT [join $args]"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CLOCK_NETLIST)
link_design -no_black_boxes $::env(CLOCK_DESIGN)

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts [join [lrange [split $annotation \n] 0 40] \n]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation printed no driver counts"
  }
  result unannotated [loaded_unannotated $annotation] $partial
} else {
  result unannotated none none
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(CLOCK_MODE)
read_sdc $::env(CLOCK_SDC)
worst_slack -max

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The late arrival of each clock's rising edge at a pin, less the edge's
# own time, as {clock latency} pairs. The pin's own transition may be
# either, so that an inverted branch is measured from the same edge.
proc rising_latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> clock edge kind]} {
        error "unparsed clock tag at [get_full_name $pin]: [$path tag]"
      }
      if {$kind ne "prop"} {
        error "$clock reaches [get_full_name $pin] as an ideal clock"
      }
      if {$edge ne "^"} {
        continue
      }
      set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
        dict set found $clock $latency
      }
    }
    $paths finish
  }
  return $found
}

proc report_group {group pins} {
  set latencies {}
  set unclocked 0
  foreach pin $pins {
    set found [rising_latencies $pin]
    if {[dict size $found] == 0} {
      incr unclocked
      puts "no clock at [get_full_name $pin]"
    }
    dict for {clock latency} $found {
      dict lappend latencies $clock $latency
      if {$group eq "tiles"} {
        result pin [get_full_name $pin] $clock [format %.2f $latency]
      }
    }
  }
  result unclocked $group [llength $pins] $unclocked
  dict for {clock values} $latencies {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    result latency $group $clock [llength $values] [format %.2f [tcl::mathfunc::min {*}$values]] \
      [format %.2f [tcl::mathfunc::max {*}$values]] [format %.2f $mean]
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

report_group registers [sta::all_registers -clock_pins]

set srams {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *] {
  lappend srams [get_pins [get_full_name $cell]/clk]
}
report_group srams $srams

set tiles {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == pa_tile" *] {
  lappend tiles [get_pins [get_full_name $cell]/core_clk]
}
report_group tiles $tiles

result end
