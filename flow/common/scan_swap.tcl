# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================

# ASAP7 has no scan flop with an asynchronous reset, so synthesis maps every
# register to DFFHQNx*. Each one is replaced by SDFHx* of the same drive and
# threshold, under the same instance name so that equivalence can match it.
# The master swap of odb refuses cells with more pins, so the flop is rebuilt.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_term [$block findBTerm scan_en]
if {$scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL"} {
  utl::error FLW 901 "scan_swap: no net on port scan_en"
}
set scan_enable_net [$scan_enable_term getNet]

# Find the flops
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    utl::error FLW 902 "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# Rebuild each flop
foreach entry $flops {
  lassign $entry inst drive vt
  set name        [$inst getName]
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan_swap: no SDFHx${drive}_ASAP7_75t_${vt} in the libraries"
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
}

utl::info FLW 904 "scan_swap: [llength $flops] flops replaced by SDFH"
