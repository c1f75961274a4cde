# ============================================================================
# check_place.tcl : constraint, macro and supply checks on a placed block
# ============================================================================

# Run by make through the flow's 'run' target, which sets the libraries and
# folders. CHECK_DATABASE names the database and CONSTRAINTS_FILE the SDC as
# committed, read afresh so that every warning it gives is seen here.

source $::env(SCRIPTS_DIR)/util.tcl

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach name {CHECK_DATABASE CONSTRAINTS_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 930 "check_place: $name is not set or not readable"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set mode  [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
puts "check_place: [$block getName], mode $mode"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning or error while the SDC is read means that a constraint
# matches nothing or is malformed.
set sdc_messages ""
set read_failed [catch {with_output_to_variable sdc_messages {read_sdc $::env(CONSTRAINTS_FILE)}} read_error]
if {$read_failed} {
  fail "SDC does not read: $read_error"
}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "SDC: [string trim $line]"
  }
}

estimate_parasitics -placement

with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: [string trim $line]"
  }
}

with_output_to_variable unconstrained {
  report_checks -unconstrained -format end -path_delay max
}
foreach line [split $unconstrained "\n"] {
  if {[regexp {\(unconstrained\)|unconstrained path} $line]} {
    fail "unconstrained: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Macros and cells
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set grid      [[ord::get_db_tech] getManufacturingGrid]
set macros    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $macro] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "check_place: [llength $macros] macros"

if {[catch {check_placement -verbose} placement_error]} {
  fail "check_placement: $placement_error"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      if {[$term getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 20} {
          fail "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more supply pins are unconnected"
}

set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  if {[catch {check_power_grid -net [$net getName]} grid_result] || !$grid_result} {
    fail "power grid of [$net getName] is not connected: $grid_result"
  }
}
if {$supply_nets < 2} {
  fail "only $supply_nets supply nets"
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
puts [format "check_place: %d cells, %d SLVT (%.1f%%)" $cells $slvt $slvt_share]
if {$slvt_share > 25.0} {
  fail [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  utl::error FLW 931 "check_place: [llength $failures] failures in mode $mode"
}
puts "check_place: passed in mode $mode"
