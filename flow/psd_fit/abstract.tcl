# ============================================================================
# abstract.tcl
# Fit partition placed abstract and slow timing view
# ============================================================================

set build_dir $::env(BUILD_DIR)
read_db $build_dir/place.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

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
write_abstract_lef -bloat_occupied_layers $build_dir/psd_fit_placed.lef

# ----------------------------------------------------------------------------
# Slow timing view
# ----------------------------------------------------------------------------

# One corner in the session, and no driving cell on the clock ports, so
# that neither the fast clock-to-output nor the driver enters the arcs.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
foreach sram [lsort -unique $srams] {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
set timing_views 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] .. wire_rc.tcl]
estimate_parasitics -placement
write_timing_model -library_name psd_fit_placed_slow -cell_name psd_fit $build_dir/psd_fit_placed_slow.lib
