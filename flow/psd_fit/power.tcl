# ============================================================================
# power.tcl
# Fit partition supply grid from Metal1 to TopMetal1
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Reserved Metal5 grid
# ----------------------------------------------------------------------------

# The rules script has already covered every reserved track, so its phase
# and pitch are read back from those obstructions. Tracks cut short at the
# die edge are left out.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set reserved [list]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box getDY] == [$metal5 getWidth]} {
    lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] < 2} {
  error "no reserved Metal5 tracks in the floorplan"
}
set reserved_pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set reserved_first [lindex $reserved 0]

# Straps are centred in the free band between two reserved tracks
set core_y       [[$block getCoreArea] yMin]
set band_centre  [expr {$reserved_first + $reserved_pitch / 2}]
set strap_offset [expr {(($band_centre - $core_y) % $reserved_pitch) / double($dbu)}]
set band_pitch   [expr {$reserved_pitch / double($dbu)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal5 straps of 0.90 um leave 0.29 um to each reserved track. The
# TopMetal1 straps are the partition's supply pins, and a Metal4 strap
# under each one takes every rail up to the nearest Metal5 strap.
set pitch        72.00
set pair         36.00
set first_column 18.24
set metal5_pitch [expr {18 * $band_pitch}]
set metal5_pair  [expr {9 * $band_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.20 -pitch $pitch -offset $first_column \
  -spacing [expr {$pair - 1.20}]
add_pdn_stripe -grid core -layer Metal5    -width 0.90 -pitch $metal5_pitch -offset $strap_offset \
  -spacing [expr {$metal5_pair - 0.90}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch $pitch -offset $first_column \
  -spacing [expr {$pair - 2.20}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The core's Metal5 straps run over every SRAM and pick up its Metal4
# supply pins.
set srams [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $srams] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# pdngen makes a pin wherever a rail or strap meets the die edge. Only the
# TopMetal1 straps are the partition's supply pins, so each supply pin is
# made again from those alone.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set straps [list]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $topmetal1} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $pin $topmetal1 {*}$strap
  }
  $pin setPlacementStatus FIRM
}

write_db $build_dir/power.odb
