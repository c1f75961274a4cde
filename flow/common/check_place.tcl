# ============================================================================
# check_place.tcl : constraint, macro and supply checks on a placed block
# ============================================================================

# Run by make through the flow's 'run' target, which sets the libraries and
# folders. CHECK_DATABASE names the database and CONSTRAINTS_FILE the SDC as
# committed, read afresh so that every warning it gives is seen here.
#
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# so in shift mode the registers behind such a gate, and every path that
# starts only at them, are reported unconstrained although sign-off times
# them. Those endpoints are counted and set aside. Any other unconstrained
# endpoint still fails.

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
  check_setup -verbose -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Registers behind held clock gates
# ----------------------------------------------------------------------------

# Instances clocked from a net, through buffers, inverters and further gates
proc clocked_instances {net instances_name} {
  upvar $instances_name instances
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
    } else {
      dict set instances [$inst getName] 1
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      clocked_instances [$output getNet] instances
    }
  }
}

set held_gates 0
set held_instances [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set held 0
  foreach pin_name {ENA SE} {
    set value [sta::pin_sim_logic_value [get_pins "[$inst getName]/$pin_name"]]
    if {$value eq "1"} {
      set held 1
    }
  }
  set output [$inst findITerm GCLK]
  if {$held && $output ne "NULL" && [$output getNet] ne "NULL"} {
    incr held_gates
    clocked_instances [$output getNet] held_instances
  }
}
puts "check_place: $held_gates clock gates held open, [dict size $held_instances] instances behind them"

# Whether an instance's clock pin reaches a port through buffers, inverters
# and clock gates
proc clocked {inst} {
  set term NULL
  foreach pin_name {CLK clk core_clk} {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      set term [$inst findITerm $pin_name]
    }
  }
  if {$term eq "NULL"} {
    return 0
  }
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach net_term [$net getITerms] {
      if {[$net_term isOutputSignal]} {
        set driver [$net_term getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return 0
}

# An endpoint is explained by the held gates when it belongs to an instance
# behind one, or when its own instance is clocked and every startpoint of
# its fan-in lies behind one. The fan-in is walked back through
# combinational cells to registers, macros and ports.
proc held_only {pin_name} {
  global held_instances
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    # An output port: its own net is where the walk starts.
    set port [$block findBTerm $pin_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      return 0
    }
    set start [$port getNet]
  } else {
    # The timer prints bus brackets bare, and odb keeps them escaped.
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      return 0
    }
    if {[dict exists $held_instances [$inst getName]]} {
      return 1
    }
    set term [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || ![clocked $inst]} {
      return 0
    }
    set start [$term getNet]
  }
  set starts  0
  set pending [list $start]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {$net ne $start && [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver NULL
    foreach net_term [$net getITerms] {
      if {[$net_term isOutputSignal]} {
        set driver [$net_term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
      if {![dict exists $held_instances [$driver getName]]} {
        return 0
      }
      incr starts
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
  return [expr {$starts > 0}]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

with_output_to_variable unconstrained_messages {
  check_setup -verbose -unconstrained_endpoints
}
set reported  -1
set listed    0
set set_aside 0
foreach line [split $unconstrained_messages "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    set reported $count
  } elseif {$reported >= 0 && [llength $line] == 1} {
    incr listed
    if {[held_only $line]} {
      incr set_aside
    } else {
      fail "unconstrained: $line"
    }
  } else {
    fail "check_setup: unparsed line: $line"
  }
}
if {$reported < 0} {
  set reported 0
}
if {$listed != $reported} {
  fail "check_setup reports $reported unconstrained endpoints and lists $listed"
}
puts "check_place: $reported unconstrained endpoints, $set_aside of them behind held clock gates"

with_output_to_variable unconstrained {
  report_checks -unconstrained -format end -path_delay max
}
foreach line [split $unconstrained "\n"] {
  if {[regexp {\(unconstrained\)|unconstrained path} $line]} {
    set endpoint [lindex [string trim $line] 0]
    if {![held_only $endpoint]} {
      fail "unconstrained: [string trim $line]"
    }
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
