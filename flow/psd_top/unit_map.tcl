# ============================================================================
# unit_map.tcl
# Top's cells by unit, with the partitions and SRAMs as outlines
# ============================================================================

# Writes BUILD_DIR/MAP_STAGE_cells.csv for flow/unit_map.py: one line a
# cell, its unit the first part of its name, with the partition edge diodes,
# the clock tree's cells and the top's loose cells apart, and one line for
# each partition and SRAM as an outline.
set build_dir $::env(BUILD_DIR)
set stage     $::env(MAP_STAGE)
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set map [open $build_dir/${stage}_cells.csv w]
puts $map "unit,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$inst getName]
  set path [split $name /]
  if {[$master isBlock]} {
    set unit sram
  } elseif {[string match antenna_edge_* $name]} {
    set unit diodes
  } elseif {[regexp {^(clkbuf|clkload|trunk_|clock_)} [lindex $path end]]} {
    set unit clock
  } elseif {[llength $path] > 1} {
    set unit [lindex $path 0]
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $map [format "%s,%.2f,%.2f,%.2f,%.2f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $map
puts "unit map: $build_dir/${stage}_cells.csv"
