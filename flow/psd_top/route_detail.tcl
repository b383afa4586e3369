# ============================================================================
# route_detail.tcl
# Top detailed routing around the routed trunks
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/trunks.odb
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source $::env(RULES_DIR)/trunk.tcl
source $flow_dir/wire_shapes.tcl
set block [ord::get_db_block]
set file [open $build_dir/trunk_violations.txt]
set trunk_violations [string trim [read $file]]
close $file

# ----------------------------------------------------------------------------
# Trunks held
# ----------------------------------------------------------------------------

# The router reads only the special wiring of a special net. Each trunk's
# wire is detached and drawn again as special wiring, shape by shape,
# patches for minimum area included, so that the router routes around the
# trunks and leaves them as they are. The wires go back once the rest is
# routed.
# Against a fixed shape the router keeps only the kit's spacing, which left
# 86 trunk shapes below the rule's double spacing, so every Metal4 and
# Metal5 box is drawn again grown by the difference, 0.21 um a side.
proc grown {swire layer xlo ylo xhi yhi} {
  if {[$layer getName] in $::rules_trunk_layers} {
    set margin [expr {[dict get $::rules_trunk_spacing [$layer getName]] * [[ord::get_db_tech] getDbUnitsPerMicron] \
      - [$layer getSpacing]}]
    odb::dbSBox_create $swire $layer [expr {round($xlo - $margin)}] [expr {round($ylo - $margin)}] \
      [expr {round($xhi + $margin)}] [expr {round($yhi + $margin)}] NONE
  }
}

proc hold_trunk {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item [wire_shapes $wire] {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          grown $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    } else {
      lassign $item kind layer xlo ylo xhi yhi
      odb::dbSBox_create $swire $layer $xlo $ylo $xhi $yhi NONE
      grown $swire $layer $xlo $ylo $xhi $yhi
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  return $wire
}

set held [dict create]
foreach net $trunk_nets {
  dict set held $net [hold_trunk $net]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# In this checkpoint the trunks are still special nets, drawn as special
# wiring, and their wires are detached
write_db $build_dir/route_first.odb

# Antenna repair after routing costs another pass of the router, so it
# is repeated only while the checker still finds a net.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
set violations [expr {[detailed_route_num_drvs] + $trunk_violations}]

# ----------------------------------------------------------------------------
# Trunks back
# ----------------------------------------------------------------------------

dict for {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

puts "detailed route: $violations violations, $trunk_violations of them on the trunks, $antennas antenna nets"
report_design_area
write_db $build_dir/route.odb
if {$violations > 0} {
  error "detailed route ended with $violations violations, see $build_dir/route_drc.rpt and route_trunk_drc.rpt"
}
