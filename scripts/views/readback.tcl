# ============================================================================
# readback.tcl : top-level views read back as an integrator would
# ============================================================================

# openroad session started by check.py, which passes its inputs in the
# environment (READBACK_*). Results are printed as RESULT lines.

proc result {args} {
  puts "RESULT [join $args]"
}

# ----------------------------------------------------------------------------
# Abstracts and timing views
# ----------------------------------------------------------------------------

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}

# The tile's late view gives the latest delays at each corner and its
# early view the earliest, as a chip would read them.
define_corners SS FF
foreach corner {SS FF} {
  foreach library $::env(READBACK_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner -max $::env(READBACK_TILE_${corner}_LATE)
  read_liberty -corner $corner -min $::env(READBACK_TILE_${corner}_EARLY)
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_verilog $::env(READBACK_NETLIST)
link_design murrelet_pa

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
result instances [tcl::mathop::+ 0 {*}[dict values $masters]] [dict size $masters]
dict for {name count} $masters {
  if {[[[ord::get_db] findMaster $name] isBlock]} {
    result macro $name $count
  }
}

# Every master needs a timing view.
set missing_liberty 0
foreach name [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    result missing liberty_cell $name
    incr missing_liberty
  }
}
result liberty_cells $missing_liberty

# ----------------------------------------------------------------------------
# Pins of each macro
# ----------------------------------------------------------------------------

# Every signal pin of a macro's LEF must be a port of each of its Liberty
# cells, and the reverse. Every file of a macro names one library, so its
# cells are told apart by count alone. The model writer
# gives the tile's supplies plain input pins, which are left out.
proc master_terms {master supply} {
  set names {}
  foreach term [$master getMTerms] {
    if {([$term getSigType] in {POWER GROUND}) == $supply} {
      lappend names [$term getName]
    }
  }
  return [lsort $names]
}

proc liberty_ports {cell supplies} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [get_name $port] in $supplies} {
      continue
    }
    if {[$port is_bus] || [$port is_bundle]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend names [get_name [$bits next]]
      }
      $bits finish
    } else {
      lappend names [get_name $port]
    }
  }
  $ports finish
  return [lsort $names]
}

proc compare_names {what left right} {
  set count 0
  foreach name $left {
    if {$name ni $right} {
      result missing $what $name
      incr count
    }
  }
  return $count
}

foreach name [dict keys $masters] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    continue
  }
  set lef [master_terms $master 0]
  set supplies [master_terms $master 1]
  set cells [get_lib_cells -quiet */$name]
  set missing [expr {[llength $cells] == [dict get $::env(READBACK_CELLS) $name] ? 0 : 1}]
  foreach cell $cells {
    set liberty [liberty_ports $cell $supplies]
    incr missing [compare_names ${name}_liberty $lef $liberty]
    incr missing [compare_names ${name}_lef $liberty $lef]
  }
  result macro_pins $name [llength $cells] [llength $lef] $missing
}

# The top's abstract against the netlist's ports
set top_master [[ord::get_db] findMaster murrelet_pa]
if {$top_master eq "NULL"} {
  error "no LEF macro murrelet_pa was read"
}
set lef [master_terms $top_master 0]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set missing [compare_names murrelet_pa_lef $ports $lef]
incr missing [compare_names murrelet_pa_netlist $lef $ports]
result top_pins [llength $lef] [llength $ports] $missing

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The tile is linked as its Liberty cell, so only the top's nets take
# parasitics here. The tile's own SPEF is read with its netlist in the
# tile sessions.
foreach corner {SS FF} {
  read_spef -name $corner -corner $corner $::env(READBACK_SPEF_$corner)
}

# A driver counts only when its net has a load. Unread input ports, unused
# macro outputs and the tree builder's dummy loads drive nets that the
# extractor leaves out, and they carry no delay to any check.
proc net_has_load {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      return 1
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
foreach corner {SS FF} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
          -> listed partial]} {
    error "report_parasitic_annotation printed no driver counts at $corner"
  }

  set unloaded 0
  set section whole
  foreach line [split $annotation \n] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set section partial
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {$section eq "partial"} {
      result unannotated_driver $corner partial $name
      continue
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
      result unknown_driver $corner $name
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || ![net_has_load $net]} {
      incr unloaded
      continue
    }
    result unannotated_driver $corner whole $name
  }
  result unannotated $corner $listed $partial $unloaded
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode's SDC must read without a message. The second mode's clocks
# replace the first's.
foreach sdc $::env(READBACK_SDC) {
  read_sdc $sdc
  result sdc_read [file tail $sdc]
}

result end
