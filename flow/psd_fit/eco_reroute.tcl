# ============================================================================
# eco_reroute.tcl
# Partition ECO: nets left with violations routed anew
# ============================================================================

# Reads the ECO's database (REROUTE_DB) and its violations report, routes
# the signal nets that the report names anew, writes the database back and
# the count of violations left to REROUTE_NAME_reroute.txt. Metal5 is
# offered at 40% over the SRAMs for them. Metal4 is the SRAMs' own there,
# and Metal5 carries their grid's straps and the reserved tracks, which the
# global router counts only in part. In the partition's first ECO pass on
# the frozen RTL (run R46) the incremental global route led two rebuilt
# clock nets over the upper window SRAM on Metal5, and 64 iterations left
# 201 shorts against VSS and the reserved tracks; routed anew so, they
# routed clean.

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set name      $::env(REROUTE_NAME)
set_thread_count $::env(NUM_CORES)

read_db $::env(REROUTE_DB)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source $flow_dir/psd_fit/route_settings.tcl

set file [open $build_dir/${name}_drc.rpt]
set text [read $file]
close $file
set nets [list]
foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
  if {$net_name in {VDD VSS}} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list "\\" ""] $net_name]]
  }
  if {$net eq "NULL"} {
    error "reroute: no net $net_name of the violations report"
  }
  if {$net ni $nets} {
    lappend nets $net
  }
}
if {[llength $nets] == 0} {
  error "reroute: violations remain, and the report names no signal net"
}
puts "reroute: [llength $nets] nets: [lmap net $nets {$net getName}]"

set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }] -layer Metal5 -adjustment 0.6
}

global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  remake_net $net
}
global_route -end_incremental

set violations [route_in_detail $name]
puts "reroute: $violations violations"
write_db $::env(REROUTE_DB)
set file [open $build_dir/${name}_reroute.txt w]
puts $file $violations
close $file
