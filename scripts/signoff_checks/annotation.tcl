# ============================================================================
# annotation.tcl : drivers without parasitics, dummy loads aside
# ============================================================================

# Tree builder's dummy loads (clkload*) drive no net, so they carry no
# parasitics; a driver counts only when its pin has a net.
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
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || [catch {get_full_name $net}]} {
        continue
      }
    }
    incr count
  }
  return $count
}
