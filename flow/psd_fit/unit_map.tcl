# ============================================================================
# unit_map.tcl
# Cell density in 60 um bins and cells by unit
# ============================================================================

set build_dir $::env(BUILD_DIR)
set stage     $::env(MAP_STAGE)
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set bin   [expr {60 * $dbu}]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows    [expr {int(ceil([$die dy] / double($bin)))}]

proc bin_overlap {xlo ylo xhi yhi column row} {
  set bxlo [expr {$column * $::bin}]
  set bylo [expr {$row * $::bin}]
  set dx [expr {min($xhi, $bxlo + $::bin) - max($xlo, $bxlo)}]
  set dy [expr {min($yhi, $bylo + $::bin) - max($ylo, $bylo)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Row area of each bin, which the floorplan already cut around the SRAMs.
# A row counts in the bin of its centre, as a cell does.
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
    set index [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
    set area [bin_overlap [$box xMin] [expr {$index * $bin}] [$box xMax] [expr {($index + 1) * $bin}] $column $index]
    set area [expr {$area * [$box dy] / double($bin)}]
    set free($column,$index) [expr {[info exists free($column,$index)] ? $free($column,$index) + $area : $area}]
  }
}

# Cell area of each bin by unit, at the cell's centre
set map [open $build_dir/${stage}_cells.csv w]
puts $map "unit,x0,y0,x1,y1"
array set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    puts $map [format "sram,%.2f,%.2f,%.2f,%.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  if {$unit eq "u_engine" && [llength $path] > 2} {
    set unit [regsub {\\?\[|\\?\]|\.} [lindex $path 1] _]
  }
  puts $map [format "%s,%.2f,%.2f,%.2f,%.2f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set column [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}]
  set row    [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
  set group  [expr {[lindex $path 0] in {u_engine u_output} ? "engine" : "other"}]
  set area   [expr {double([$box getDX]) * [$box getDY]}]
  foreach key [list $column,$row,$group $column,$row,all] {
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
  }
}
close $map

# The engine's bins are those whose centre lies in the engine band, from
# the upper window SRAM's halo to the factor SRAM's, and whose rows cover at
# least half the bin. A sliver of two or three rows beside a halo reads
# high on the cells that straddle its edge, so it is listed apart.
set windows [list]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48_c2_bm_bist { lappend windows [[$inst getBBox] yMax] }
    RM_IHPSG13_1P_64x64_c2_bm_bist  { set band_north [expr {[[$inst getBBox] yMin] - 20 * $dbu}] }
  }
}
set band_south [expr {[tcl::mathfunc::max {*}$windows] + 20 * $dbu}]


set bins [open $build_dir/${stage}_bins.csv w]
puts $bins "column,row,x,y,free_um2,cells_um2,engine_um2,density"
set densest 0.0
set densest_at ""
set engine_bins 0
set over 0
set sliver 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%7.0f |" [expr {$row * 60.0}]]
  for {set column 0} {$column < $columns} {incr column} {
    set room [expr {[info exists free($column,$row)] ? $free($column,$row) : 0.0}]
    set all  [expr {[info exists used($column,$row,all)] ? $used($column,$row,all) : 0.0}]
    set mine [expr {[info exists used($column,$row,engine)] ? $used($column,$row,engine) : 0.0}]
    set density [expr {$room > 0.05 * $bin * $bin ? $all / $room : 0.0}]
    puts $bins [format "%d,%d,%.0f,%.0f,%.0f,%.0f,%.0f,%.3f" $column $row [expr {$column * 60.0}] [expr {$row * 60.0}] \
      [expr {$room / $dbu / $dbu}] [expr {$all / $dbu / $dbu}] [expr {$mine / $dbu / $dbu}] $density]
    if {$room <= 0.05 * $bin * $bin} {
      append line "   ."
      continue
    }
    append line [format " %3.0f" [expr {100 * $density}]]
    set centre [expr {($row + 0.5) * $bin}]
    if {$centre > $band_south && $centre < $band_north && $room < 0.5 * $bin * $bin} {
      append line "-"
      set sliver [expr {max($sliver, $density)}]
    } elseif {$centre > $band_south && $centre < $band_north} {
      append line "*"
      incr engine_bins
      if {$density > 0.75} {
        incr over
      }
      if {$density > $densest} {
        set densest $density
        set densest_at [format "(%.0f, %.0f) um" [expr {$column * 60.0}] [expr {$row * 60.0}]]
      }
    } else {
      append line " "
    }
  }
  puts $line
}
close $bins
puts "density map: bins of 60 um, * in the engine band, - in the band but less than half rows"
puts [format "unit_map: %s, densest engine bin %.1f%% at %s, %d of %d engine bins above 75%%, slivers up to %.1f%%" \
  $stage [expr {100 * $densest}] $densest_at $over $engine_bins [expr {100 * $sliver}]]
