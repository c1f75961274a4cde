# ============================================================================
# scan_stitch.tcl : stitch scan chains along the global placement
# ============================================================================

# Chain c takes the c-th horizontal stripe of flops, counted from the south,
# and walks it from west to east, up one column of flops and down the next.
# A negative-level lockup latch on the last flop's clock drives scan_out[c].
# The RTL leaves scan_in unread and ties scan_out low, so port buffering has
# skipped both, and each gets its buffer here.

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc find_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 910 "scan_stitch: no $name in the libraries"
  }
  return $master
}

proc find_port {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 911 "scan_stitch: no port $name"
  }
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block $name]
  }
  return $term
}

# Port pin centre, moved into the core
proc port_location {block term} {
  set core [$block getCoreArea]
  set box  [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set x    [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y    [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc output_net {block inst pin} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$term getNet]
}

set buffer_master [find_master $db BUFx2_ASAP7_75t_L]
set latch_master  [find_master $db DLLx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Chains and flops
# ----------------------------------------------------------------------------

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] eq "NULL"} {
  utl::error FLW 912 "scan_stitch: scan_in and scan_out do not pair up"
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 913 "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
  utl::error FLW 914 "scan_stitch: $flop_count scan flops for $chains chains"
}

# Columns one PE pitch wide
set core         [$block getCoreArea]
set column_width [expr {max(1, [$core dx] / 64)}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set flops     [lsort -integer -index 2 $flops]
set hop_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last  [expr {($chain + 1) * $flop_count / $chains - 1}]

  set columns [dict create]
  foreach entry [lrange $flops $first $last] {
    dict lappend columns [expr {([lindex $entry 1] - [$core xMin]) / $column_width}] $entry
  }

  # Snake through the columns that hold flops
  set stripe {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend stripe {*}[lsort -integer $order -index 2 [dict get $columns $column]]
    set upward [expr {!$upward}]
  }

  # Input buffer
  set in_term   [find_port $block "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_input_$chain"]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set previous_net [output_net $block $in_buffer Y]
  place_at $in_buffer [port_location $block $in_term]
  lassign [port_location $block $in_term] previous_x previous_y

  # Flops
  foreach entry $stripe {
    lassign $entry inst x y
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst QN]
    set hop_total    [expr {$hop_total + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x   $x
    set previous_y   $y
  }

  # Tie cell that held scan_out low
  set out_term [find_port $block "scan_out\[$chain\]"]
  set out_net  [$out_term getNet]
  foreach term [$out_net getITerms] {
    set driver [$term getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 915 "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }

  # Lockup latch and output buffer
  set last_flop [lindex $stripe end 0]
  set latch     [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
  [$latch findITerm D]   connect $previous_net
  place_at $latch [$last_flop getLocation]

  set out_buffer [odb::dbInst_create $block $buffer_master "scan_output_$chain"]
  [$out_buffer findITerm A] connect [output_net $block $latch Q]
  [$out_buffer findITerm Y] connect $out_net
  place_at $out_buffer [port_location $block $out_term]

  utl::info FLW 916 "scan_stitch: chain $chain has [llength $stripe] flops"
}

global_connect

set average [expr {$hop_total / double($flop_count) / $micron}]
utl::info FLW 917 [format "scan_stitch: %d flops in %d chains, %.2f um a hop" $flop_count $chains $average]
