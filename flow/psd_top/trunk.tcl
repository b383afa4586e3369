# ============================================================================
# trunk.tcl
# Core clock trunks to the partitions as two H-trees
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/place.odb
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5

# ----------------------------------------------------------------------------
# Trunk ends
# ----------------------------------------------------------------------------

# Both trees have the same shape. Each partition's clk_fit comes from its
# own root gate and clk_core from the port, and each path runs from the
# root along the same arm to a branch point midway between two partitions,
# then down the same half arm to the partition pin.
set block [ord::get_db_block]

set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "psd_fit"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 4} {
  error "expected four partitions"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Root and branch points of one tree, from its four partition pins
proc tree_points {partitions pin_name} {
  set x [lmap partition $partitions {lindex [pin_centre [$partition findITerm $pin_name]] 0}]
  set root [expr {([lindex $x 0] + [lindex $x 3]) / 2}]
  set branches [list [expr {([lindex $x 0] + [lindex $x 1]) / 2}] [expr {([lindex $x 2] + [lindex $x 3]) / 2}]]
  return [list $root $branches]
}
lassign [tree_points $partitions clk_core] core_root_x core_branch_x
lassign [tree_points $partitions clk_fit]  fit_root_x  fit_branch_x

# Root drivers stand in the row of the root gates, each on its own tree's
# root. Branch buffers stand in the first row above the partitions, where
# the half arms drop to the pins.
set root_y    [lindex [[$block findInst u_clocks/u_gate_fit0/u_gate] getLocation] 1]
set fit_top   [[[lindex $partitions 0] getBBox] yMax]
set branch_y  $fit_top
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $fit_top && ($branch_y == $fit_top || $y < $branch_y)} {
    set branch_y $y
  }
}

proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Core clock tree
# ----------------------------------------------------------------------------

# A gate's delay is matched on the core side by a small buffer, whose
# two root drivers then feed one arm each, as every gate's driver does.
set core_port [[$block findBTerm clk_core] getNet]
set core_root [add_buffer trunk_core_match sg13g2_buf_2 $core_root_x $root_y $core_port]
set side 0
foreach x $core_branch_x name {west east} {
  set arm    [add_buffer trunk_core_$name sg13g2_buf_16 $core_root_x $root_y $core_root]
  set branch [add_buffer trunk_core_branch_$name sg13g2_buf_16 $x $branch_y $arm]
  foreach partition [lrange $partitions [expr {2 * $side}] [expr {2 * $side + 1}]] {
    move_pin [$partition findITerm clk_core] $branch
  }
  incr side
}

# The top's own registers and gates hang on a buffer of their own, so that
# the port net carries only trunk loads and routes as a trunk.
set keep [list [[$block findInst trunk_core_match] findITerm A]]
foreach partition $partitions {
  set gate [driver_of [[$partition findITerm clk_fit] getNet]]
  lappend keep [$gate findITerm CLK]
}
set leaf [add_buffer clock_core_leaf sg13g2_buf_16 $core_root_x $root_y $core_port]
foreach iterm [$core_port getITerms] {
  if {$iterm in $keep || [[$iterm getInst] getName] eq "clock_core_leaf"} continue
  move_pin $iterm $leaf
}

# ----------------------------------------------------------------------------
# Gated clock trees
# ----------------------------------------------------------------------------

set index 0
foreach partition $partitions {
  set pin    [$partition findITerm clk_fit]
  set gated  [$pin getNet]
  set gate   [driver_of $gated]
  if {$gate eq "NULL" || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    error "clk_fit of [$partition getName] does not come straight from a root gate"
  }
  set x      [lindex $fit_branch_x [expr {$index / 2}]]
  set arm    [add_buffer trunk_fit${index}_root sg13g2_buf_16 $fit_root_x $root_y $gated]
  set branch [add_buffer trunk_fit${index}_branch sg13g2_buf_8 $x $branch_y $arm]
  move_pin $pin $branch
  incr index
}

# ----------------------------------------------------------------------------
# Balance at the slow corner
# ----------------------------------------------------------------------------

# Trunk nets are timed as Metal5 wires, where they will be routed
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5

# Latest rising clock arrival at a pin, from report_arrival
proc pin_arrival {name} {
  utl::teeStringBegin
  report_arrival -scene slow -digits 4 $name
  set text [utl::teeStringEnd]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text match latest]} {
    error "no rising clock arrival at $name"
  }
  return $latest
}

# The gate's path to each clk_fit pin is shorter than the core path, whose
# branch buffers each drive two partitions: clk_fit reached the pins 0.27
# to 0.30 ns ahead of clk_core in the estimate and 0.21 to 0.27 ns ahead
# once routed, against the specification's 0.10 ns (run R17). Buffers
# beside each clk_fit pin take up the difference, one at a time. Once
# routed, the buffered pins' clk_fit came 0.085 to 0.14 ns later than this
# estimate had it (run R18: u_fit2 +0.144 ns against +0.059 ns, u_fit0
# +0.092 ns against -0.047 ns), so the
# count taken is the one whose estimate comes nearest 0.10 ns early. One
# buffer adds about 0.12 ns in the estimate.
proc pin_difference {name} {
  estimate_parasitics -placement
  return [expr {[pin_arrival $name/clk_fit] - [pin_arrival $name/clk_core]}]
}
# They stand in the fifth row above the partition, clear of the four rows
# that the route stage keeps free over each pin gap.
set delay_master sg13g2_buf_4
set delay_target -0.10
set delay_added  0
set delay_y [expr {$branch_y + 5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach partition $partitions {
  set name [$partition getName]
  set pin  [$partition findITerm clk_fit]
  lassign [pin_centre $pin] pin_x pin_y
  set difference [pin_difference $name]
  for {set stage 0} {$stage < 8 && $difference < $delay_target} {incr stage} {
    set input  [$pin getNet]
    set output [add_buffer trunk_fit_delay_${name}_$stage $delay_master \
      [expr {$pin_x + 4.8 * $stage * [$block getDbUnitsPerMicron]}] $delay_y $input]
    move_pin $pin $output
    set next [pin_difference $name]
    if {abs($next - $delay_target) >= abs($difference - $delay_target)} {
      move_pin $pin $input
      odb::dbInst_destroy [$block findInst trunk_fit_delay_${name}_$stage]
      odb::dbNet_destroy $output
      break
    }
    set difference $next
    incr delay_added
  }
}
puts "trunk balance: $delay_added delay buffers beside the clk_fit pins"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

source $::env(RULES_DIR)/padding.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Trunk pins clear of the straps
# ----------------------------------------------------------------------------

source $::env(RULES_DIR)/trunk.tcl
source $flow_dir/psd_top/trunk_pins.tcl
clear_trunk_cells $trunk_nets
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/trunk.odb

# ----------------------------------------------------------------------------
# Balance after legal placement
# ----------------------------------------------------------------------------

# The legal placement's estimate, as the tree stage sees it
estimate_parasitics -placement

set report $build_dir/trunk_balance.rpt
set worst 0.0
set lines [list]
foreach partition $partitions {
  set name [$partition getName]
  set core_arrival [pin_arrival $name/clk_core]
  set fit_arrival  [pin_arrival $name/clk_fit]
  set difference   [expr {$fit_arrival - $core_arrival}]
  set worst [expr {max($worst, abs($difference))}]
  lappend lines [format "%-8s clk_core %6.3f ns  clk_fit %6.3f ns  difference %+6.3f ns" \
    $name $core_arrival $fit_arrival $difference]
}
set file [open $report w]
puts $file [join $lines \n]
puts $file [format "worst difference %.3f ns, limit 0.100 ns" $worst]
close $file
puts [join $lines \n]
puts [format "trunk balance: worst difference %.3f ns, limit 0.100 ns" $worst]
