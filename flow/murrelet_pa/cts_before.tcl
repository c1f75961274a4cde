# ============================================================================
# cts_before.tcl : take SRAM and tile clock pins off the tree builder
# ============================================================================

# The tree builder puts SRAMs, tiles and clock gates on one macro tree and
# balances the gates as if they had the tiles' insertion, which clocked the
# gated registers about 115 ps before the free ones. It therefore builds the
# band's register tree alone here, and cts_after.tcl hangs the SRAMs on that
# tree and gives the tiles a spine of their own, timed against it.

set block [ord::get_db_block]

set ::murrelet_sram_clocks {}
set ::murrelet_tile_clocks {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x64 { set kind sram; set pin clk }
    pa_tile        { set kind tile; set pin core_clk }
    default        { continue }
  }
  set term [$inst findITerm $pin]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    utl::error FLW 992 "cts_before: [$inst getName] has no clock"
  }
  lappend ::murrelet_${kind}_clocks [list [$inst getName] [$net getName]]
  $term disconnect
}
utl::info FLW 992 "cts_before: [llength $::murrelet_sram_clocks] SRAM and\
  [llength $::murrelet_tile_clocks] tile clock pins set aside"

# Clock wires are estimated on M5, as the tree is routed there.
set_wire_rc -clock -layer M5
