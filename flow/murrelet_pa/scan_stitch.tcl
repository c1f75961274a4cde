# ============================================================================
# scan_stitch.tcl : join the band's flip-flops to the tile chains
# ============================================================================

# The RTL already runs chain c through tiles 0 to 3 and chain 8 + c through
# tiles 4 to 7. Every chain ends at a scan output in the band, and the
# band's own flip-flops join it there, between the last tile and the port,
# so that no tile's scan input changes. The band is cut into one stripe of
# equal count per scan output, ordered from the south like the ports, and
# each stripe is walked along x from the east end towards its port. Within
# a stripe the core flip-flops come first and the fabric ones after them,
# behind a negative-level lockup latch, so a chain changes clock at most
# once in the band.

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$latch_master eq "NULL"} {
  utl::error FLW 970 "scan_stitch: no DLLx1_ASAP7_75t_L in the libraries"
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc stitch_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers
proc stitch_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The clock gate behind a clock pin, through buffers, or "" for a free
# register
proc stitch_clock_gate {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A first synchronizer stage: its D comes from a port or from the other clock.
proc stitch_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} {
      set root [stitch_clock_root [[$source findITerm CLK] getNet]]
      return [expr {$root ne "" && $root ne $domain}]
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The buffers from a scan port to its tile pin, nearest the port first, and
# the tile pin at the end
proc stitch_port_path {net} {
  set buffers {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] getName] eq "pa_tile"} {
        return [list $buffers $term]
      }
      set input  [$inst findITerm A]
      set output [$inst findITerm Y]
      if {$input ne "NULL" && $output ne "NULL" && [lsearch -exact $buffers $inst] < 0} {
        lappend buffers $inst
        set next [expr {[$term isOutputSignal] ? [$input getNet] : [$output getNet]}]
      }
    }
    set net $next
  }
  return [list {} NULL]
}

proc stitch_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "scan_stitch: cannot create net $name"
  }
  return $net
}

proc stitch_output_net {block inst pin} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    $term connect [stitch_new_net $block "[$inst getName]_$pin"]
  }
  return [$term getNet]
}

proc stitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Band ports
# ----------------------------------------------------------------------------

# A band port is a scan output that is not level with a tile.
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pa_tile"} {
    set box [$inst getBBox]
    lappend tile_rows [list [$box yMin] [$box yMax]]
  }
}

set band_ports {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[[0-9]+\]$} [$port getName]]} {
    continue
  }
  set box [$port getBBox]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set beside_tile 0
  foreach row $tile_rows {
    if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
      set beside_tile 1
    }
  }
  if {!$beside_tile} {
    lappend band_ports [list $port $y]
  }
}
set band_ports [lsort -integer -index 1 $band_ports]
set chains [llength $band_ports]
if {$chains == 0} {
  utl::error FLW 972 "scan_stitch: no scan output lies in the band"
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 973 "scan_stitch: [$inst getName] is not placed"
  }
  set domain [stitch_clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 974 "scan_stitch: no clock port behind [$inst getName]"
  }
  lassign [stitch_centre $inst] x y
  set gate [stitch_clock_gate [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst $x $y $domain [stitch_first_stage $inst $domain] $gate]
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chains} {
  utl::error FLW 975 "scan_stitch: $flop_count flops for $chains chains"
}
set flops [lsort -integer -index 2 $flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Stripes of equal count. A group of one clock that would hold only first
# synchronizer stages moves to the nearest stripe that holds another flop
# of that clock, since one of them would end the group and feed a latch or
# a port as well as its second stage.
set stripes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend stripes [lrange $flops [expr {$chain * $flop_count / $chains}] \
                     [expr {($chain + 1) * $flop_count / $chains - 1}]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach domain {core_clk fabric_clk} {
    set group [lsearch -all -inline -index 3 [lindex $stripes $chain] $domain]
    if {[llength $group] == 0 || [lsearch -index 4 $group 0] >= 0} {
      continue
    }
    set target -1
    for {set step 1} {$step < $chains && $target < 0} {incr step} {
      foreach candidate [list [expr {$chain + $step}] [expr {$chain - $step}]] {
        if {$candidate < 0 || $candidate >= $chains} {
          continue
        }
        set others [lsearch -all -inline -index 3 [lindex $stripes $candidate] $domain]
        if {[lsearch -index 4 $others 0] >= 0} {
          set target $candidate
          break
        }
      }
    }
    if {$target < 0} {
      utl::error FLW 979 "scan_stitch: $domain has only synchronizer stages"
    }
    set rest [lsearch -all -inline -not -index 3 [lindex $stripes $chain] $domain]
    lset stripes $chain $rest
    lset stripes $target [concat [lindex $stripes $target] $group]
  }
}

set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [lindex $band_ports $chain 0]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    utl::error FLW 976 "scan_stitch: [$port getName] has no net"
  }

  # The tile pin at the other end. The port keeps its own buffer, and the
  # repeaters behind it go, since the chain no longer runs straight there.
  lassign [stitch_port_path $port_net] buffers tile_term
  if {$tile_term eq "NULL"} {
    utl::error FLW 977 "scan_stitch: [$port getName] reaches no tile"
  }
  foreach repeater [lrange $buffers 1 end] {
    set input_net [[$repeater findITerm A] getNet]
    set output_net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    foreach term [$output_net getITerms] {
      $term disconnect
      $term connect $input_net
    }
    odb::dbNet_destroy $output_net
  }
  set near_net [$tile_term getNet]

  # Stripe, core flops first. Within a clock the free flops come first and
  # then the flops of each clock gate, so that a hop between two branches of
  # the tree, which needs hold repair, happens once per gate and not at
  # every other flop. Each run is walked towards the port, and the gates are
  # taken in the same order by their mean position.
  set stripe [lindex $stripes $chain]
  set order -decreasing
  set groups {}
  foreach domain {core_clk fabric_clk} {
    set members [lsearch -all -inline -index 3 $stripe $domain]
    set runs {}
    foreach gate [lsort -unique [lmap entry $members {lindex $entry 5}]] {
      set run [lsort -integer $order -index 1 [lsearch -all -inline -exact -index 5 $members $gate]]
      set sum 0
      foreach entry $run {
        incr sum [lindex $entry 1]
      }
      lappend runs [list [expr {$gate eq "" ? 1e12 : double($sum) / [llength $run]}] $run]
    }
    set group {}
    foreach run [lsort -real $order -index 0 $runs] {
      lappend group {*}[lindex $run 1]
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
  }
  if {[llength [concat {*}$groups]] != [llength $stripe]} {
    utl::error FLW 978 "scan_stitch: a flop in stripe $chain has a clock other than core_clk or fabric_clk"
  }

  # No group may end on a first synchronizer stage, whose output would then
  # feed a latch or a port as well as its second stage.
  set ordered {}
  foreach group $groups {
    set last [expr {[llength $group] - 1}]
    set swap $last
    while {$swap >= 0 && [lindex $group $swap 4]} {
      incr swap -1
    }
    if {$swap < 0} {
      utl::error FLW 979 "scan_stitch: stripe $chain holds only synchronizer stages of one clock"
    }
    set moved [lindex $group $swap]
    set group [lreplace $group $swap $swap]
    lappend group $moved
    lappend ordered $group
  }

  # Cut the net beside the tile and thread the stripe into it
  set far_terms {}
  foreach term [$near_net getITerms] {
    if {$term ne $tile_term} {
      lappend far_terms $term
      $term disconnect
    }
  }
  foreach term [$near_net getBTerms] {
    lappend far_terms $term
    $term disconnect
  }
  set previous_net $near_net

  set group_index 0
  foreach group $ordered {
    foreach entry $group {
      lassign $entry inst
      [$inst findITerm SI] connect $previous_net
      set previous_net [stitch_output_net $block $inst QN]
      set previous $inst
    }
    incr group_index
    if {$group_index < [llength $ordered]} {
      set latch [odb::dbInst_create $block $latch_master "scan_band_lockup_${chain}_$group_index"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D]   connect $previous_net
      set previous_net [stitch_new_net $block "scan_band_lockup_${chain}_${group_index}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }
  }

  foreach term $far_terms {
    $term connect $previous_net
  }
  utl::info FLW 980 "scan_stitch: [$port getName] takes [llength $stripe] band flops"
}

# Every scan input is now driven
foreach entry $flops {
  set inst [lindex $entry 0]
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 981 "scan_stitch: [$inst getName] is left out of every chain"
  }
}

global_connect
utl::info FLW 982 "scan_stitch: $flop_count band flops in $chains chains, $latches lockup latches"
