# ============================================================================
# annotation.tcl : drivers without parasitics, dummy loads aside
# ============================================================================

# Tree builder's dummy loads (clkload*) drive no net, and some drivers
# drive a net with no load: unread input ports, unused outputs of a tile or
# an SRAM, and buffers that an ECO left without loads. The extractor writes
# no parasitics for such a net, and it carries no delay to any check, so a
# driver counts only when its net has a load.
proc net_has_load {net} {
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    return 1
  }
  return [expr {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
}

proc loaded_unannotated {annotation} {
  set count 0
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {Found \d+ partially unannotated drivers} $line]} {
      set listing 0
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net {}
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      # a port's net takes the port's name; a port whose net is not found
      # that way counts
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
      if {[llength $net] == 0} {
        incr count
        continue
      }
    }
    if {[llength $pin] == 1} {
      if {[llength $net] == 0 || [catch {get_full_name $net}] || ![net_has_load $net]} {
        continue
      }
    }
    incr count
  }
  return $count
}
