# ============================================================================
# grt_after.tcl : shift-mode hold repair on the global route
# ============================================================================

# The flow's SDC leaves scan_en free, so scan hops within one clock get
# hold repair in the step above. The hops between the two clocks, and the
# fabric-clocked chain ends into scan_out, are timed only in shift mode,
# where both clocks come from one tester clock in phase. Shift mode is read
# here over the flow's constraints once func's exceptions between the two
# clocks are taken back, and only SI pins, lockup latches and scan_out ports
# are repaired. A port's reference register is chosen from both corners'
# arrivals here and at each corner alone in sign-off, which moved its
# required time by 11 ps on one routed top, so ports take a larger margin.
# Flat timing chooses it over the tiles' registers as well, which are
# clocked later at FF: release-5's scan_out[11] passed shift hold by
# 6.84 ps at the top's sign-off and missed by 2.04 ps in flat timing, so
# the margin is 30 ps, 20 beyond the SI pins'. The ECO stage finishes this
# on the routed parasitics.

set ::shift_margin      10.0
set ::shift_port_margin 30.0
set ::shift_cell        BUFx2_ASAP7_75t_R

unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set ::SIGNOFF_MODE shift
read_sdc $::env(CONSTRAINTS_FILE)
report_worst_slack -min

proc grt_shift_round {} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $::shift_port_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if {[get_property $path slack] < $::shift_margin || [get_ports -quiet $name] ne ""} {
      lappend endpoints $name
    }
  }
  set inserted 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq "" || [get_property $port direction] ne "output"} {
        continue
      }
      # The port's net is found through its driver's pin.
      set port_net [[[ord::get_db_block] findBTerm $name] getNet]
      set driver NULL
      foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq "NULL"} {
        utl::warn FLW 945 "grt_after: shift hold at port $name left alone, its net has no driver"
        continue
      }
      set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      insert_buffer -buffer_cell $::shift_cell -net [get_nets -of_objects $driver_pin] \
        -buffer_name shift_port_buffer -net_name shift_port_net
      incr inserted
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin lib_pin_name] ne "SI" && ![string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $::shift_cell -load_pins $pin \
      -buffer_name shift_hold_buffer -net_name shift_hold_net
    incr inserted
  }
  utl::info FLW 946 "grt_after: [llength $endpoints] shift endpoints under their margin, $inserted buffers"
  return $inserted
}

global_route -start_incremental
set shift_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set inserted [grt_shift_round]
  incr shift_buffers $inserted
  if {$inserted == 0} {
    break
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
utl::info FLW 947 "grt_after: $shift_buffers hold buffers in shift mode"

# Back to the flow's constraints. Reading them again sets the clocks, delays
# and func's exceptions again. Shift mode's one exception, no hold into D
# pins from the fabric clock, lies within func's, and its case on scan_en is
# taken back here.
unset_case_analysis [get_ports scan_en]
unset ::SIGNOFF_MODE
read_sdc $::env(CONSTRAINTS_FILE)
report_worst_slack -max
report_worst_slack -min
