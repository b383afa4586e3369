# ============================================================================
# floorplan.tcl
# Top outline, partitions, readout SRAMs, root gates and pins
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_2P_256x32_c2_bm_bist}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(FIT_DIR)/[dict get {placed psd_fit_placed final psd_fit} $::env(FIT_VIEWS)].lef
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
read_verilog $build_dir/synth.v
link_design psd_top
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl

remove_buffers

set cell_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $cell_library/sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Partition pitch
# ----------------------------------------------------------------------------

# The partitions stand a whole number of TopMetal1 strap periods apart, so
# that one strap grid at the top lies exactly over every partition's supply
# pins. The channel is what that leaves beside the partition.
set db        [ord::get_db]
set dbu       [[$db getTech] getDbUnitsPerMicron]
set partition [$db findMaster psd_fit]
set fit_width  [expr {[$partition getWidth] / double($dbu)}]
set fit_height [expr {[$partition getHeight] / double($dbu)}]

proc strap_centres {master net} {
  set centres [list]
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set power_straps  [strap_centres $partition VDD]
set strap_period  [expr {([lindex $power_straps 1] - [lindex $power_straps 0]) / double($dbu)}]
set fit_pitch     [expr {ceil($fit_width / $strap_period) * $strap_period}]
set channel       [expr {$fit_pitch - $fit_width}]
if {$channel > 40.0} {
  error [format "channel of %.2f um is wider than 40 um" $channel]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is 2:1, in whole 15.12 um steps of rows and reserved Metal5
# tracks. Its width is four partitions, three channels and two margins,
# with each margin at least a channel and on the 0.48 um site grid. It is
# tall enough for four rows of ADC port buffers under the partitions, and the
# north strip for the readout SRAMs, their halo and the merge band. The
# partitions stand on the reserved-track pitch, a micron clear of the last
# buffer row.
set row_height     3.78
set grid_step      15.12
set site_width     0.48
set reserved_pitch 1.68
set halo           20.0
set rail_gap       1.0
set fit_y          [expr {ceil((5 * $row_height + $rail_gap) / $reserved_pitch) * $reserved_pitch}]
set sram_height    [expr {[[$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight] / double($dbu)}]
set strip_height   [expr {$sram_height + $halo + 120.0}]
set row_width      [expr {4 * $fit_width + 3 * $channel}]

set steps [expr {int(ceil(($row_width + 2 * $channel) / (2 * $grid_step)))}]
while {1} {
  set die_width  [expr {2 * $steps * $grid_step}]
  set die_height [expr {$steps * $grid_step}]
  set margin     [expr {($die_width - $row_width) / 2}]
  set on_sites   [expr {abs($margin / $site_width - round($margin / $site_width)) < 1e-6}]
  if {$on_sites && $die_height >= $fit_y + $fit_height + $strip_height} {
    break
  }
  incr steps
}
puts [format "outline: %.2f x %.2f um, partitions %.2f apart, channel %.2f um, margin %.2f um" \
  $die_width $die_height $fit_pitch $channel $margin]

# One row is kept clear at the south and north edges, so that no rail or
# its vias reach past the die.
initialize_floorplan \
  -site      CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]

source $::env(RULES_DIR)/tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set fits    [list]
set readout [list]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    psd_fit                         { lappend fits [$inst getName] }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend readout [$inst getName] }
  }
}
set fits    [lsort $fits]
set readout [lsort $readout]
if {[llength $fits] != 4 || [llength $readout] != 2} {
  error "expected four partitions and two readout SRAMs"
}

# All R0, in name order from the west
foreach name $fits {
  set x [expr {$margin + [lsearch $fits $name] * $fit_pitch}]
  place_macro -macro_name $name -location [list $x $fit_y] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# Readout SRAMs
# ----------------------------------------------------------------------------

# The trunk root lies midway between the outermost partition clock pins
# that the trunks reach, so that both H-trees have equal arms. The link
# pins and the core clock stand on the root.
#
# The readout SRAMs stand at the north edge, pins facing south, clear of
# every partition's north pins and as far out as the strip lets them: the
# low word at the strip's western end, west of u_fit0's pin gap, and the
# high word between the pin gaps of u_fit2 and u_fit3 (east of u_fit3's gap
# there is no room). The strip's middle, over the inner pin gaps and the
# root, is then free over its whole height for the merge, the FIFO's
# pointers and the link, and so is the span west of the middle, through
# which the APB bridge, the time base and u_fit0's records reach it.
# - Side by side on the root (run R44), the two SRAMs covered 1.5 mm of the
#   strip's middle, over both inner pin gaps, and left the merge a band of
#   134 um beneath them. The merge split into two lobes either side, and
#   three passes of the global router left 16,113 GCell overflows, nearly
#   all horizontal on Metal3 and Metal5, between the lobes and over the
#   SRAMs.
# - With each SRAM between the pin gaps of an outer and an inner partition
#   (run R45a), 4,040 were left, all around the western SRAM, where the
#   APB bridge's buses, the time base and u_fit0's records pass beneath it.
source $flow_dir/rules/clock_trunk.tcl
lassign [clock_trunk {psd_fit}] trunk_nets trunk_pins
if {[llength $trunk_pins] != 8} {
  error "expected eight partition clock pins on trunks, found [llength $trunk_pins]"
}
set clock_x [lmap name $trunk_pins {
  lassign [split $name /] inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}]
set root_x [expr {([tcl::mathfunc::min {*}$clock_x] + [tcl::mathfunc::max {*}$clock_x]) / 2}]
puts [format "trunk root at x = %.2f um, %.2f um east of the die centre" $root_x [expr {$root_x - $die_width / 2}]]

set sram_master [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set link_width  60.0
set core        [$block getCoreArea]
set core_south  [expr {[$core yMin] / double($dbu)}]
set core_north  [expr {[$core yMax] / double($dbu)}]
set sram_y      [expr {$core_south + floor(($core_north - $core_south - $sram_height) / $row_height) * $row_height}]

# Span of a partition's north pins, in um
proc north_pin_span {inst} {
  set top [[$inst getBBox] yMax]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMax] < $top} continue
    lappend xs [$box xMin] [$box xMax]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]]
}

# The strip's free spans run between the pin gaps, and from the core's
# edges to the outer gaps, each kept 10 um clear of a gap as the route
# stage keeps it. The western SRAM takes the westernmost span that holds
# it with its halo, the eastern SRAM the easternmost, each centred in it.
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set edges [list $core_west]
foreach name $fits {
  lassign [north_pin_span [$block findInst $name]] gap_west gap_east
  lappend edges [expr {$gap_west - 10.0}] [expr {$gap_east + 10.0}]
}
lappend edges $core_east
set spans {}
foreach {west east} $edges {
  if {$east - $west >= $sram_width + 2 * $halo} {
    lappend spans [list $west $east]
  }
}
if {[llength $spans] < 2} {
  error "the strip has [llength $spans] span between pin gaps that holds a readout SRAM, two needed"
}
set sram_x [lmap span [list [lindex $spans 0] [lindex $spans end]] {
  lassign $span west east
  expr {round((($west + $east) / 2 - $sram_width / 2) / $site_width) * $site_width}
}]
lassign $sram_x west_x east_x
puts [format "readout SRAMs at x = %.2f and %.2f um" $west_x $east_x]

# The low word goes west
foreach name $readout {
  if {[string match *u_ram_low* $name]} {
    set ram_low $name
  } else {
    set ram_high $name
  }
}
place_macro -macro_name $ram_low  -location [list $west_x $sram_y] -orientation R0 -exact
place_macro -macro_name $ram_high -location [list $east_x $sram_y] -orientation R0 -exact
foreach name [concat $fits $readout] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Channels stay plain. Rows stop 20 um beside every block and keep a
# micron above and below it, so that no rail runs along a block edge. The
# readout SRAMs carry their own 20 um halo on every side, which cut_rows
# takes in place of the general one.
set halo_dbu [expr {round($halo * $dbu)}]
foreach name $readout {
  odb::dbBox_create [$block findInst $name] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $rail_gap

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The seven root gates stand in one row on the trunk root, at the height
# of the readout SRAMs' southern halo edge, a few sites apart so that their enable registers fit beside.
set gates [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match u_clocks/u_gate_*/u_gate [$inst getName]]} continue
  $inst getName
}]]
if {[llength $gates] != 7} {
  error "expected seven root clock gates, found [llength $gates]"
}
set gate_y     [expr {$sram_y - ceil($halo / $row_height + 1) * $row_height}]
set gate_width [expr {[[[$block findInst [lindex $gates 0]] getMaster] getWidth] / double($dbu)}]
set gate_pitch [expr {$gate_width + 8 * $site_width}]
set gate_x     [expr {round(($root_x - [llength $gates] * $gate_pitch / 2) / $site_width) * $site_width}]
foreach name $gates {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set gate_x [expr {$gate_x + $gate_pitch}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each ADC port stands right under the partition pin that it feeds, on the
# same layer, so that the frame bus runs straight north.
foreach name $fits {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match adc_* [[$iterm getMTerm] getName]]} continue
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      error "$name/[[$iterm getMTerm] getName] is not fed by one port"
    }
    set box   [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name [[lindex $ports 0] getName] -layer $layer \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0] \
      -pin_size {0.20 0.80} -force_to_die_boundary
  }
}

# Core clock on the root, the link, its clock and both resets beside it
# in 60 um around the root. APB and scan on the west edge beside the
# north strip, below the western readout SRAM's halo.
place_pin -pin_name clk_core -layer Metal4 \
  -location [list [expr {round($root_x / $site_width) * $site_width}] $die_height] \
  -pin_size {0.20 0.80} -force_to_die_boundary
set link_pins [lmap port [get_ports {link_* clk_link rst_link_n rst_core_n}] {get_name $port}]
set west_pins [lmap port [get_ports {apb_* clk_apb rst_apb_n scan_*}] {get_name $port}]
set strip_y   [expr {$fit_y + $fit_height + $halo}]
set_io_pin_constraint -pin_names $link_pins \
  -region top:[expr {$root_x - $link_width / 2}]-[expr {$root_x + $link_width / 2}]
set_io_pin_constraint -pin_names $west_pins -region left:$strip_y-[expr {$sram_y - $halo}]
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -corner_avoidance 1.0 -min_distance 1 \
  -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------

source $::env(RULES_DIR)/reserved.tcl

write_db $build_dir/floorplan.odb
