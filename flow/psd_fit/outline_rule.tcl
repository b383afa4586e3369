# ============================================================================
# outline_rule.tcl
# Partition outline from the netlist at RTL freeze
# ============================================================================

# Run at RTL freeze only. Its result is typed into the floorplan and the
# specification, which then hold the outline fixed.

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
foreach sram [concat $srams RM_IHPSG13_2P_256x32_c2_bm_bist] {
  read_lef $sram_dir/lef/$sram.lef
}
source $flow_dir/libraries.tcl
read_verilog $build_dir/synth.v
link_design psd_fit

# Counted as the floorplan counts: without ABC's buffers, with ties
remove_buffers
set cell_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $cell_library/sg13g2_tiehi/L_HI

source $flow_dir/psd_fit/cell_area.tcl
set block [ord::get_db_block]
set areas [partition_areas $block]
set cells [dict get $areas cells]
set sram_area [dict get $areas srams]

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

# Core area at the starting utilization
set utilization 0.52
set core_area   [expr {($cells + $sram_area) / $utilization}]

# Width: one channel short of a whole number of TopMetal1 strap periods, so
# that the partitions stand whole periods apart in the top; it starts at
# the factor SRAM, its halo and the pin gap
set strap_period 72.0
set channel      36.0
set width        1044.0

# Height: core plus two rows of margin at each edge, in whole steps where
# rows and reserved Metal5 tracks meet
set grid_step   15.12
set core_margin 7.56

# Top, as its floorplan makes it: four partitions and three channels in a
# row, a margin of at least one channel on the site grid at each side, 2:1
# in whole steps; the partitions on the reserved-track pitch above four
# rows of ADC port buffers, and a north strip of the readout SRAMs, their
# halo and a band of 120 um for the top's logic. The partition fits when
# its height leaves that strip in the smallest such top.
set fit_y        20.16
set site_width   0.48
set readout_sram [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set strip        [expr {[$readout_sram getHeight] / double([$block getDbUnitsPerMicron]) + 20.0 + 120.0}]

proc top_height {width} {
  set row   [expr {4 * $width + 3 * $::channel}]
  set steps [expr {int(ceil(($row + 2 * $::channel) / (2 * $::grid_step)))}]
  while {1} {
    set margin [expr {($steps * 2 * $::grid_step - $row) / 2}]
    if {abs($margin / $::site_width - round($margin / $::site_width)) < 1e-6} {
      return [expr {$steps * $::grid_step}]
    }
    incr steps
  }
}

while {1} {
  set height [expr {ceil(($core_area / $width + 2 * $core_margin) / $grid_step - 1e-9) * $grid_step}]
  set top    [top_height $width]
  set room   [expr {$top - $fit_y - $strip}]
  puts [format "width %7.2f um: height %7.2f um, top %7.2f x %7.2f um, room %7.2f um" \
    $width $height [expr {2 * $top}] $top $room]
  if {$height <= $room} {
    break
  }
  set width [expr {$width + $strap_period}]
}

foreach unit [lsort [dict keys [dict get $areas units]]] {
  puts [format "unit %-16s %10.0f um2" $unit [dict get $areas units $unit]]
}
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.0f um2 at %.0f%%, die %.2f x %.2f um, %.0f um2" \
  $cells $sram_area $core_area [expr {100 * $utilization}] $width $height [expr {$width * $height}]]
