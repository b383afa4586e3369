# ============================================================================
# eco.tcl
# Fit partition timing and electrical ECO on the routed database
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/route.odb
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set clock_slew 0.150
set_max_transition $clock_slew -clock_path [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction reorders the routed wires, and the router then stops on them
# (DRT-1010, a diagonal step) when it reads them back. The routed database
# is therefore extracted in a session of its own, and this one reads the
# result.
proc read_extraction {db name} {
  set ::env(EXTRACT_DB)     $db
  set ::env(EXTRACT_PREFIX) $::build_dir/$name
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $::flow_dir/psd_fit/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/${name}_$corner.spef
  }
}

set report $build_dir/eco_timing.rpt
proc report_eco {title} {
  set file [open $::report a]
  puts $file "==== $title"
  close $file
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      >> $::report
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      >> $::report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::report
  puts "eco $title:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

close [open $report w]
read_extraction $build_dir/route.odb eco_before
report_eco "before"

# ----------------------------------------------------------------------------
# Netlist before the edits
# ----------------------------------------------------------------------------

# Each instance's master and place, and each net's pins, so that only the
# nets that the edits touch are routed again
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Electrical limits with a tenth of each limit in hand, then the
# clock limits, setup by sizing and buffering, and hold at the capturing
# pins, all on the extracted wires.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
split_clock_fanout 8
size_clock_buffers $clock_slew none
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 0.03 -setup_margin 0.02 -verbose
repair_hold_at_capture 0.03 0.02 none

# Cells that the edits left alone are locked while the new and resized
# ones are legalized beside them
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed, moved or sit on a resized cell
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
set changed [expr {[llength [$block getInsts]] - $locked}]
puts "eco: $changed new or resized cells, $touched nets to route"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

# Should the router stop on a net, by a diagonal step (DRT-1010) or a pin
# without an access point (DRT-1231), the nets that it names lose their
# wires, and should it stop once more, every signal net is routed afresh
# along its guides.
set violations 0
if {$touched > 0} {
  set route_args [list -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 2} {
      error "eco detailed route failed: $message"
    }
    set stuck [regexp -all -inline -line {DRT-(?:1010|1231)\].* net (\S+)} $route_log]
    set names [lsort -unique [lmap {line name} $stuck {set name}]]
    if {$attempt == 0 && [llength $names] > 0} {
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco: detailed route stopped on [llength $names] nets, which lose their wires"
    } else {
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco: detailed route stopped again, every signal net is routed afresh along its guides"
    }
  }

  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
  }
  check_antennas -report_file $build_dir/eco_antennas.rpt
  set violations [detailed_route_num_drvs]
}
puts "eco detailed route: $violations violations"

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

report_design_area
write_db $build_dir/eco.odb
read_extraction $build_dir/eco.odb eco_after
report_eco "after"
if {$violations > 0} {
  error "eco route ended with $violations violations, see $build_dir/eco_drc.rpt"
}
