# ============================================================================
# cts_after.tcl : hang the SRAM clock pins on the register tree
# ============================================================================

# Each SRAM set aside before the tree takes the nearest leaf of the register
# tree of its own clock, so it is clocked with the band's flip-flops. Timing
# is then repaired on the built tree.

set block [ord::get_db_block]

proc cts_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Leaves: nets driven by a tree buffer that clock flip-flops
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver NULL
  set flops  0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "NULL" || $flops == 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y [cts_clock_port $net]]
}
if {[llength $leaves] == 0} {
  utl::error FLW 994 "cts_after: the tree has no leaf that clocks flip-flops"
}

foreach entry $::murrelet_sram_clocks {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set root  [cts_clock_port [$block findNet $net_name]]
  lassign [$inst getLocation] sram_x sram_y
  set term_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$term_box xMin] + [$term_box xMax]) / 2}]
  set pin_y [expr {([$term_box yMin] + [$term_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 995 "cts_after: no leaf of $root for $inst_name"
  }
  [$inst findITerm clk] connect $best
  utl::info FLW 996 [format "cts_after: %s on %s, %.1f um away" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source [file join [file dirname [info script]] .. common cts_repair.tcl]
