# ============================================================================
# abstract.tcl
# Fit partition abstract from its placed database
# ============================================================================

read_db $::env(BUILD_DIR)/place.odb

# TopMetal1 holds only the supply straps, which are the partition's pins.
# Their wires and vias leave this session's copy, so that the abstract
# obstructs Metal1 to Metal5 and the top can draw its straps over the pins.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "TopMetal1"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/psd_fit_placed.lef
