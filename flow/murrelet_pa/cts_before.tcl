# ============================================================================
# cts_before.tcl : take the SRAM clock pins off the tree builder
# ============================================================================

# The tree builder puts SRAMs on the macro tree with the tiles and clocks
# them well before the band's flip-flops. Their clock pins are taken off the
# clock net here and hung on a leaf of the register tree once it is built.

set block [ord::get_db_block]
set ::murrelet_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set term [$inst findITerm clk]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    utl::error FLW 992 "cts_before: [$inst getName] has no clock"
  }
  lappend ::murrelet_sram_clocks [list [$inst getName] [$net getName]]
  $term disconnect
}
utl::info FLW 993 "cts_before: [llength $::murrelet_sram_clocks] SRAM clock pins set aside"

# Clock wires are estimated on M5, as the tree is routed there.
set_wire_rc -clock -layer M5
