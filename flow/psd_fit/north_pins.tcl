# ============================================================================
# north_pins.tcl
# Fit partition ports in the north pin gap
# ============================================================================

# Every port but the ADC frame leaves by the gap east of the factor SRAM.
# The pin placer picks their order against the cells, on Metal2 alone. The
# pins are then spread evenly over the gap in that order, on Metal2 and
# Metal4 in turn, because pins on every Metal2 track slowed the top's
# detailed route at each gap. Neighbours on one layer keep at least two free
# tracks between them.
proc place_north_pins {factor} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set track 0.48
  set gap_west [expr {[[$factor getBBox] xMax] / double($dbu) + 20.0}]
  set gap_east [expr {[[$block getDieArea] xMax] / double($dbu) - 1.0}]
  set die_north [expr {[[$block getDieArea] yMax] / double($dbu)}]

  set names [list]
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [string match adc_* [$port getName]]} continue
    lappend names [$port getName]
  }
  set_io_pin_constraint -pin_names $names -region top:[format %.2f $gap_west]-[format %.2f $gap_east]
  place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 1.0 -min_distance 1 \
    -min_distance_in_tracks

  # Order from the pin placer
  set placed [list]
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend placed [list [expr {[$box xMin] + [$box xMax]}] $name]
  }
  set placed [lsort -integer -index 0 $placed]

  # The top's two clock trunks drop onto clk_core and clk_fit at double
  # spacing, so the two pins stand on Metal2 four places apart.
  set order [lmap entry $placed {lindex $entry 1}]
  set order [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order clk_core] clk_fit]
  set at [expr {[llength $order] / 2 & ~1}]
  set order [linsert $order $at clk_core]
  set order [linsert $order [expr {$at + 4}] clk_fit]
  set placed [lmap name $order {list 0 $name}]

  set first [expr {ceil($gap_west / $track) * $track}]
  set step  [expr {($gap_east - $first) / [llength $placed]}]
  if {2 * $step < 3 * $track} {
    error [format "north gap holds %d pins only with less than two free tracks (step %.3f um)" \
      [llength $placed] $step]
  }
  set index 0
  foreach entry $placed {
    set name  [lindex $entry 1]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set x     [expr {$first + round($index * $step / $track) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_north] -pin_size {0.20 0.80} \
      -force_to_die_boundary
    incr index
  }

  # place_pin fixes what it places. The pins stay movable, so that the pin
  # placer can order them again once the cells are placed.
  foreach name $names {
    foreach pin [[$block findBTerm $name] getBPins] {
      $pin setPlacementStatus PLACED
    }
  }
  puts [format "north pins: %d in %.2f to %.2f um, %.3f um apart, on Metal2 and Metal4 in turn" \
    [llength $placed] $first [expr {$first + round(($index - 1) * $step / $track) * $track}] $step]
}
