# ============================================================================
# floorplan.tcl
# Fit partition outline, SRAM stack, pins and tracks
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
source $flow_dir/libraries.tcl
read_verilog $build_dir/synth.v
link_design psd_fit
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl

# ABC leaves a buffer on about every other net. Placement and repair
# buffer what needs it, so all of them go before the floorplan.
remove_buffers

set cell_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $cell_library/sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area by unit, with every flop counted at its scan twin's size
source $flow_dir/psd_fit/cell_area.tcl
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set areas      [partition_areas $block]
set cell_area  [dict get $areas cells]
set macro_area [dict get $areas srams]
set unit_area  [dict get $areas units]

# The outline is fixed at RTL freeze from 52% starting utilization of the
# netlist then (flow/psd_fit/outline_rule.tcl), and the top steps its partitions
# by it. The width is one channel (36 um) short of a whole number of
# TopMetal1 strap periods (72 um), and the height a whole number of
# 15.12 um steps, where rows (3.78 um) and reserved Metal5 tracks (1.68 um)
# meet. A netlist that outgrows it shows as a higher starting utilization,
# not a larger die.
set die_width    1188.00
set die_height   2177.28
set row_height   3.78
set channel      36.0
set core_margin  [expr {2 * $row_height}]
set core_area    [expr {$die_width * ($die_height - 2 * $core_margin)}]
set utilization  [expr {($cell_area + $macro_area) / $core_area}]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * $utilization}]]

set outline [open $build_dir/outline.tcl w]
puts $outline "# Written by flow/psd_fit/floorplan.tcl from the synthesized netlist"
puts $outline [format "set fit_cell_area   %.0f" $cell_area]
puts $outline [format "set fit_sram_area   %.0f" $macro_area]
puts $outline [format "set fit_utilization %.3f" $utilization]
puts $outline [format "set fit_die_width   %.2f" $die_width]
puts $outline [format "set fit_die_height  %.2f" $die_height]
puts $outline [format "set fit_channel     %.2f" $channel]
close $outline

initialize_floorplan \
  -site      CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]

source $::env(RULES_DIR)/tracks.tcl

# ----------------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------------

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# SRAMs are found by master. The two window halves are interchangeable, so
# the lower instance name goes south.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
set window   [lsort -command compare_names [dict get $macros RM_IHPSG13_1P_256x48_c2_bm_bist]]
set template [dict get $macros RM_IHPSG13_1P_256x32_c2_bm_bist]
set factor   [dict get $macros RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $window] != 2 || [llength $template] != 1 || [llength $factor] != 1} {
  error "expected two window, one template and one factor SRAM"
}

proc rows_up {y} {
  return [expr {ceil($y / $::row_height - 1e-6) * $::row_height}]
}

# Bands from south to north: ingest, window (MX), queue, window (R0),
# template (MX), engine, factor (R0) at the top of the core. Each SRAM has a
# 20 um halo, and its pins face the band that reads it. The ingest band is
# sized for the ingest at 50%, because the partition's own cells, the
# crossing hold cells and the port buffers of the ADC bus join it. The queue
# band is sized for the queue alone at 50% over the full width: the pins of
# both window SRAMs face into it, and its wires to the column east of the
# SRAMs leave by its east end. A band of 41.6 um sized with that column
# overflowed the global route over both SRAMs by 14,689 (run R42a), and one
# sized at 60% (105.8 um) by 747, at the band's east end and over the SRAMs
# (run R43). The control port and the correlator, which reads the windows,
# share the queue's fence and take the column east of the window SRAMs, so
# the control port's bus to the ingest runs down beside the stack and the
# engine band keeps room. The engine and the output stage take the rest,
# from the upper window SRAM to the factor SRAM, with the column east of
# the template.
set halo           20.0
set band_density   0.50
set sram_height    [expr {[[[lindex $window 0] getMaster] getHeight] / double($dbu)}]
set factor_height  [expr {[[$factor getMaster] getHeight] / double($dbu)}]
set ingest_height  [expr {[dict get $unit_area u_ingest] / $band_density / $die_width}]
set queue_height   [expr {[dict get $unit_area u_queue] / $band_density / $die_width}]

set window_low_y  [rows_up [expr {$core_margin + $ingest_height + $halo}]]
set window_high_y [rows_up [expr {$window_low_y + $sram_height + 2 * $halo + $queue_height}]]
set template_y    [rows_up [expr {$window_high_y + $sram_height + $halo}]]
set factor_y      [expr {$die_height - $core_margin - $factor_height}]

# Engine band density at the start, over the rows from the upper window
# SRAM's halo to the core's top less the template and factor keep-outs
set template_width [expr {[[$template getMaster] getWidth] / double($dbu)}]
set factor_width   [expr {[[$factor getMaster] getWidth] / double($dbu)}]
set engine_rows    [expr {$die_width * ($die_height - $core_margin - $window_high_y - $sram_height - $halo)}]
set engine_free    [expr {$engine_rows - ($template_width + $halo) * ($sram_height + 2 * $halo) \
                                       - ($factor_width + $halo) * ($factor_height + $halo)}]
set engine_cells   [expr {[dict get $unit_area u_engine] + [dict get $unit_area u_output] - [dict get $unit_area u_correlator]}]
set window_width   [expr {[[[lindex $window 0] getMaster] getWidth] / double($dbu)}]
set queue_free     [expr {$die_width * $queue_height + ($die_width - $window_width - $halo) * (2 * $sram_height + 4 * $halo)}]
set queue_cells    [expr {[dict get $unit_area u_queue] + [dict get $unit_area u_ctrl] + [dict get $unit_area u_correlator]}]
puts [format "bands: ingest %.1f um, queue %.1f um, queue fence %.0f um2 free for %.0f um2 of cells, %.1f%%" \
  [expr {$window_low_y - $halo - $core_margin}] [expr {$window_high_y - $window_low_y - $sram_height - 2 * $halo}] \
  $queue_free $queue_cells [expr {100.0 * $queue_cells / $queue_free}]]
puts [format "bands: engine %.0f um2 free for %.0f um2 of cells, %.1f%%" \
  $engine_free $engine_cells [expr {100.0 * $engine_cells / $engine_free}]]

place_macro -macro_name [[lindex $window 0] getName] -location [list 0 $window_low_y]  -orientation MX -exact
place_macro -macro_name [[lindex $window 1] getName] -location [list 0 $window_high_y] -orientation R0 -exact
place_macro -macro_name [$template getName]          -location [list 0 $template_y]    -orientation MX -exact
place_macro -macro_name [$factor getName]            -location [list 0 $factor_y]      -orientation R0 -exact

# Fixed for placement
foreach inst [concat $window $template $factor] {
  $inst setPlacementStatus FIRM
}

# The keep-out holds for global placement too, which does not read the cut
# rows, so each SRAM's halo is also a hard placement blockage. Inside a
# fence the placer keeps cells off an SRAM only where a blockage covers it,
# and it counts the area of every blockage of the die against each fence.
# The window SRAMs, which lie in the queue's fence, are therefore covered
# whole, and the template and factor SRAMs get their halo ring alone: with
# rings only, 17,000 um2 of the queue and the correlator lay over each
# window SRAM after global placement and were legalized to both sides of
# it (run R42c), and with every SRAM covered whole the queue's fence had
# no room.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [concat $window $template $factor] {
  set box   [$inst getBBox]
  set west  [expr {[$box xMin] / double($dbu)}]
  set east  [expr {[$box xMax] / double($dbu)}]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  set outer_west  [expr {max($west - $halo, 0.0)}]
  set outer_east  [expr {min($east + $halo, $die_width)}]
  set outer_south [expr {max($south - $halo, 0.0)}]
  set outer_north [expr {min($north + $halo, $die_height)}]
  if {$inst in $window} {
    create_blockage -region [list $outer_west $outer_south $outer_east $outer_north]
    continue
  }
  foreach ring [list \
    [list $outer_west $outer_south $outer_east $south] \
    [list $outer_west $north $outer_east $outer_north] \
    [list $outer_west $south $west $north] \
    [list $east $south $outer_east $north]] {
    lassign $ring x0 y0 x1 y1
    if {$x1 - $x0 > 0.01 && $y1 - $y0 > 0.01} {
      create_blockage -region $ring
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# ADC bits are spread over the whole south edge in bit order, channel 0 at
# the west, so that each channel sits under its converter. The frame strobe
# takes the middle slot.
set adc_pins [list]
foreach bit [lsort -integer [lmap port [get_ports adc_data*] {
  regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {
  lappend adc_pins "adc_data\[$bit\]"
}
set adc_pins [linsert $adc_pins [expr {[llength $adc_pins] / 2}] adc_valid]

set track    0.48
set adc_step [expr {floor($die_width / [llength $adc_pins] / $track) * $track}]
set adc_x    [expr {round(($die_width - ([llength $adc_pins] - 1) * $adc_step) / 2 / $track) * $track}]
foreach name $adc_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $adc_x 0] -pin_size {0.20 0.80} \
    -force_to_die_boundary
  set adc_x [expr {$adc_x + $adc_step}]
}

# Every other port leaves by the north gap beside the factor SRAM
source $flow_dir/psd_fit/north_pins.tcl
place_north_pins $factor

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------

source $::env(RULES_DIR)/reserved.tcl

write_db $build_dir/floorplan.odb
