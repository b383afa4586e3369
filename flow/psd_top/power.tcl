# ============================================================================
# power.tcl
# Top supply grid over the partitions' own straps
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

# Phase and pitch of the reserved tracks, read back from their obstructions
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
set band_pitch     [expr {$reserved_pitch / double($dbu)}]

# Metal5 straps are centred in the free band between two reserved tracks
set band_centre  [expr {[lindex $reserved 0] + $reserved_pitch / 2}]
set core_y       [[$block getCoreArea] yMin]
set strap_offset [expr {(($band_centre - $core_y) % $reserved_pitch) / double($dbu)}]

# ----------------------------------------------------------------------------
# Partition straps
# ----------------------------------------------------------------------------

# The partitions' TopMetal1 supply pins set the strap width, period and
# phase. The partitions stand a whole number of periods apart, so one
# phase lies over all four.
set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "psd_fit"} {
    lappend partitions $inst
  }
}
set partition [lindex $partitions 0]
set straps [dict create]
foreach net {VDD VSS} {
  foreach mpin [[[$partition getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        dict lappend straps $net [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set power  [lsort -integer -index 0 -unique [dict get $straps VDD]]
set ground [lsort -integer -index 0 -unique [dict get $straps VSS]]
set strap_width  [expr {([lindex $power 0 1] - [lindex $power 0 0]) / double($dbu)}]
set strap_period [expr {([lindex $power 1 0] - [lindex $power 0 0]) / double($dbu)}]
set strap_pair   [expr {([lindex $ground 0 0] - [lindex $power 0 0]) / double($dbu)}]
lassign [$partition getLocation] partition_x partition_y
set power_centre [expr {($partition_x + ([lindex $power 0 0] + [lindex $power 0 1]) / 2) / double($dbu)}]
set power_phase  [expr {fmod($power_centre - [[$block getCoreArea] xMin] / double($dbu), $strap_period)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# As in the partition: Metal4 under each TopMetal1 strap takes the rails up
# to 0.90 um Metal5 straps in the free bands between reserved tracks.
set metal5_pitch [expr {18 * $band_pitch}]
set metal5_pair  [expr {9 * $band_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.20 -pitch $strap_period -offset $power_phase \
  -spacing [expr {$strap_pair - 1.20}]
add_pdn_stripe -grid core -layer Metal5    -width 0.90 -pitch $metal5_pitch -offset $strap_offset \
  -spacing [expr {$metal5_pair - 0.90}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_period -offset $power_phase \
  -spacing [expr {$strap_pair - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Readout SRAM grid
# ----------------------------------------------------------------------------

define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# pdngen makes supply pins wherever a rail or strap meets the die edge.
# Only the TopMetal1 pieces stay, each as a pin of its own.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set keep [list]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $topmetal1} {
        lappend keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach box $keep {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal1 {*}$box
    $pin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Straps over the partitions
# ----------------------------------------------------------------------------

# pdngen stops its TopMetal1 straps short of a block whose pins are on that
# layer, so the straps over the partitions are drawn here, over each
# partition pin and the full height of the die, and made supply pins.
set die       [$block getDieArea]
foreach net {VDD VSS} {
  set wire  [lindex [[$block findNet $net] getSWires] 0]
  set bterm [$block findBTerm $net]
  foreach inst $partitions {
    lassign [$inst getLocation] x
    foreach strap [lsort -unique [dict get $straps $net]] {
      lassign $strap west east
      odb::dbSBox_create $wire $topmetal1 [expr {$x + $west}] [$die yMin] [expr {$x + $east}] [$die yMax] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $topmetal1 [expr {$x + $west}] [$die yMin] [expr {$x + $east}] [$die yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

write_db $build_dir/power.odb
