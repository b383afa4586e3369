# ============================================================================
# cell_area.tcl
# Cell and SRAM area by unit, flops at scan size
# ============================================================================

# Area in um2 of the linked netlist: the cells, the SRAMs, and the cells of
# each unit (first level of the hierarchy, the partition's own cells under
# "top", and the engine's correlator also on its own). A plain flop counts
# at the size of its scan twin, which the scan stage puts in its place.
proc partition_areas {block} {
  set dbu       [$block getDbUnitsPerMicron]
  set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  set units     [dict create]
  set cells     0.0
  set srams     0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_dfrbpq_* [$master getName]]} {
      set master $scan_flop
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set srams [expr {$srams + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    set path  [split [$inst getName] /]
    set unit  [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    foreach key [list $unit [expr {[lindex $path 1] eq "u_correlator" ? "u_correlator" : ""}]] {
      if {$key eq ""} continue
      if {![dict exists $units $key]} {
        dict set units $key 0.0
      }
      dict set units $key [expr {[dict get $units $key] + $area}]
    }
  }
  return [dict create cells $cells srams $srams units $units]
}
