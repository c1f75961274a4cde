# ============================================================================
# place_repair.tcl : long band nets buffered, then setup repair
# ============================================================================

# The stream data reaches all eight buffer SRAMs from the west edge, and the
# write-data multiplexer of a far SRAM was placed near its inputs: in run
# top-grt-5 its last gate drove 250 um of wire into wd_in at 295 ps of slew,
# 173 ps of it in the wire, and that path missed setup by 11.2 ps. Nets
# longer than 120 um get buffers along their length before setup repair,
# which the flow's slew repair leaves alone while a net stays under the
# limit.
estimate_parasitics -placement
repair_design -max_wire_length 120 -slew_margin 10 -verbose

source [file join [file dirname [info script]] .. common place_repair.tcl]
