# ============================================================================
# antenna_fix.tcl
# Diodes for the antenna nets that the routing's repair rounds leave
# ============================================================================

# The detailed route's rounds of repair_antennas (flow/detailed_route.tcl)
# can leave a net above the rule. Each gate pin that check_antennas still
# reports gets a diode of its own beside its cell, on its net: the new
# diode alone is legalized, with every other cell held where it stands,
# the net loses its wires, and the touched nets are routed again. Needs
# the level's route settings. Returns the antenna nets that remain.

source [file join [file dirname [info script]] diodes.tcl]

# Pins that the report names under a violated ratio, as {net pin} pairs
proc antenna_violated_pins {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pins [list]
  set net ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna fix: a violated ratio outside a net and pin in $report"
      }
      if {[lsearch -exact $pins [list $net $pin]] < 0} {
        lappend pins [list $net $pin]
      }
    }
  }
  return $pins
}

proc fix_left_antennas {name} {
  set block  [ord::get_db_block]
  set report $::build_dir/${name}_antennas_left.rpt
  set count  [check_antennas -report_file $report]
  if {$count == 0} {
    puts "antenna fix: no antenna net left"
    return 0
  }
  set pins [antenna_violated_pins $report]
  if {[llength $pins] == 0} {
    error "antenna fix: check_antennas found $count nets, but $report names no violated pin"
  }
  set tolerated [lindex [placement_faults] 1]
  set held [lock_placed_cells]
  global_route -start_incremental
  set nets [dict create]
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst [file dirname $pin_name]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna fix: no net $net_name or no cell of pin $pin_name"
    }
    set new [edge_diode_add $net {*}[$inst getLocation] antenna_left]
    dict set nets $net 1
    puts "antenna fix: [$new getName] beside $pin_name on $net_name"
  }
  legalize_diodes_and_unroute $held [dict keys $nets] $tolerated
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  set left [check_antennas -report_file $report]
  puts "antenna fix: [llength $pins] diodes on [dict size $nets] nets; $violations route violations and $left antenna nets left"
  if {$violations > 0} {
    error "antenna fix: the route ended with $violations violations, see $::build_dir/${name}_drc.rpt"
  }
  return $left
}
