# ============================================================================
# write_netlist.tcl : gate netlist of a flow database
# ============================================================================

read_db $::env(SCAN_SIM_DATABASE)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(SCAN_SIM_DATABASE)"
}
puts "scan_sim: top module [$block getName], [llength [$block getInsts]] instances"

write_verilog $::env(SCAN_SIM_NETLIST)
