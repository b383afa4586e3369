# ============================================================================
# global_route.tcl
# Top global routing, with repair and antenna diodes on its estimates
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/cts.odb
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pin gap keep-outs
# ----------------------------------------------------------------------------

# Each partition's north pins stand about 0.9 um apart, and their wires use
# every Metal2 and Metal4 track for some distance before they can turn.
# Cells in the rows right above a pin gap compete for the same tracks, which
# left the detailed router stuck at 1,100 shorts there, so the four rows
# above each gap are kept free of cells.
set gap_margin [expr {10 * [$block getDbUnitsPerMicron]}]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "psd_fit"} continue
  set inst
}]
foreach partition $partitions {
  set outline [$partition getBBox]
  set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y < [$outline yMax]} continue
    set y
  }]]
  set gap_top [expr {$first_row + 4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set north [lmap iterm [$partition getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMax] < [$outline yMax]} continue
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  set north [lsort -integer $north]
  odb::dbBlockage_create $block [expr {[lindex $north 0] - $gap_margin}] [$outline yMax] \
    [expr {[lindex $north end] + $gap_margin}] $gap_top
}

# ----------------------------------------------------------------------------
# Diodes at the partition edges
# ----------------------------------------------------------------------------

# The partition's abstract carries no antenna figures, so the router sees
# neither the gates behind a partition input nor the driver behind a
# partition output. A diode goes beside every partition input pin, just
# outside the partition or its pin gap keep-out, and in line with the pin
# of every top gate that a partition output drives, on the first site in
# the three rows either side whose diode pin takes the gate pin's Metal2
# track, with the cells there moved aside by the legalizer
# (pin_diode_place, flow/diodes.tcl).
source $flow_dir/diodes.tcl
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set height [$diode getHeight]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode antenna_edge_$::diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}

# A trunk takes no diode. It meets its driver on Metal5, so only its pin
# stack and the Metal4 below the arm charge the partition's gate alone, and
# a diode four rows up drew a Metal4 column of its own through the pin gap
# and a step on Metal3 into the diode's stack (run R12).
source $::env(RULES_DIR)/trunk.tcl
source $flow_dir/psd_top/trunk_pins.tcl

set in_line 0
foreach partition $partitions {
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || $net in $trunk_nets} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
        add_diode $net $x [expr {[$outline yMin] - $height}]
      } else {
        add_diode $net $x $gap_top
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$partition getMaster]} {
          if {![info exists row_boxes]} {
            set row_boxes [diode_row_boxes]
          }
          if {[pin_diode_place $net $load 3 antenna_edge_load row_boxes 1] ne "NULL"} {
            incr in_line
          } else {
            add_diode $net {*}[[$load getInst] getLocation]
          }
        }
      }
    }
  }
}
puts "partition edge diodes: $diodes beside pins, $in_line in line with gate pins"

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source $flow_dir/psd_top/route_settings.tcl

# The stage writes its database as global_route_overflow.odb before it
# stops on overflow, so the congestion can be looked at
proc route_globally {report} {
  utl::redirectStringBegin
  global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report -verbose
  set text [utl::redirectStringEnd]
  puts $text
  set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text]
  if {[llength $totals] == 0} {
    error "no congestion report from global_route"
  }
  return [lindex $totals end]
}

proc stop_on_overflow {overflow} {
  if {$overflow > 0} {
    write_db $::build_dir/global_route_overflow.odb
    error "global route ended with overflow $overflow, see $::build_dir/congestion.rpt"
  }
}

stop_on_overflow [route_globally $build_dir/congestion.rpt]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Repair keeps margins against the estimate's spread: with a fifth on
# capacitance, one buffer still drove 307 fF against its 300 once extracted
# (run R08), so capacitance now keeps 30%
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_design.rpt

# Setup is repaired as the functional mode times it, with scan_en and
# scan_mode held at 0: their 4 mm wires to the partitions cannot meet the
# core period, which only the flow's constraints ask of them, and chasing
# them left the raw reset's path to u_fit0 0.40 ns short (run R08). Shift
# times them at 40 ns. Hold is repaired with both free, as shift needs.
estimate_parasitics -global_routing
set test_ports [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_iterations 500 -verbose
unset_case_analysis $test_ports
# The partitions' record and control paths into the merge missed hold by up
# to 0.22 ns at the slow corner once extracted (run R06), and two scan paths
# from the FIFO into the merge by 0.026 ns at the fast corner with 0.10 ns
# kept (run R09), so hold keeps 0.18 ns here and setup 0.10 ns
repair_timing -hold -hold_margin 0.18 -allow_setup_violations -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The repairs put buffers in front of partition pins, away from the diodes
# placed above. The pass of flow/diodes.tcl puts one beside each partition
# and SRAM input and each cell that a partition output drives, where the
# net has none near.
global_route -start_incremental
place_edge_diodes antenna_edge_repair $trunk_nets
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_antennas.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Trunk guides
# ----------------------------------------------------------------------------

# The global router holds only the nets inside the clock tree to the clock
# layers, and routes the trunk's half arms, from the branch buffers to the
# partition clock pins, on Metal2 and Metal3 like any signal. Their guides
# are lifted before detailed routing: a Metal2 guide moves to Metal4 and a
# Metal3 guide to Metal5, which run the same way, and the GCells that hold a
# pin of the net keep every layer from Metal1 to Metal5 for the via stack.

proc lift_trunk_guides {nets} {
  set tech   [ord::get_db_tech]
  set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
  set lift   {Metal1 Metal1 Metal2 Metal4 Metal3 Metal5 Metal4 Metal4 Metal5 Metal5}
  set above  {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 Metal5}
  set lifted 0
  foreach net $nets {
    set old {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend old [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[lsearch -regexp $old {^Metal[23] }] < 0} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set new [dict create]
    foreach guide $old {
      lassign $guide layer xlo ylo xhi yhi
      dict set new [list [dict get $lift $layer] $xlo $ylo $xhi $yhi] 1

      # GCells at both ends of the guide; those with a pin get the stack
      set size [expr {min($xhi - $xlo, $yhi - $ylo)}]
      foreach cell [list [list $xlo $ylo [expr {$xlo + $size}] [expr {$ylo + $size}]] \
                         [list [expr {$xhi - $size}] [expr {$yhi - $size}] $xhi $yhi]] {
        lassign $cell cxlo cylo cxhi cyhi
        foreach pin $pins {
          lassign $pin pxlo pylo pxhi pyhi
          if {$pxlo < $cxhi && $pxhi > $cxlo && $pylo < $cyhi && $pyhi > $cylo} {
            foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
              dict set new [list $name {*}$cell] 1
            }
            break
          }
        }
      }
    }
    $net clearGuides
    foreach guide [dict keys $new] {
      lassign $guide layer xlo ylo xhi yhi
      set box [odb::Rect]
      $box init $xlo $ylo $xhi $yhi
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer [dict get $above $layer]] $box 0
    }
    incr lifted
  }
  puts "trunk guides: $lifted of [llength $nets] trunk nets lifted to Metal4 and Metal5"
}
lift_trunk_guides $trunk_nets

# ----------------------------------------------------------------------------
# Global route reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $build_dir/route_timing.rpt
report_clock_latency -scenes slow -digits 3  > $report
report_clock_latency -scenes fast -digits 3 >> $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source $flow_dir/psd_top/mode_slack.tcl
report_mode_slack $report
report_design_area

write_db $build_dir/global_route.odb
write_guides $build_dir/route.guide
