# ============================================================================
# trunk_pins.tcl
# Via stack columns at the trunk nets' cell pins
# ============================================================================

# A trunk reaches a cell pin only by a via stack straight down from Metal4,
# which cannot stand under a Metal4 strap or within the trunk's spacing of
# one. A column counts as clear at 0.62 um (the trunk spacing and half a
# via landing) from every strap.
source $::env(RULES_DIR)/grid.tcl
set trunk_dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set trunk_pitch_x [expr {round($::rules_track_x_pitch * $trunk_dbu)}]
set trunk_pitch_y [expr {round($::rules_track_y_pitch * $trunk_dbu)}]
set trunk_margin [expr {round(0.62 * $trunk_dbu)}]

set trunk_straps {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4" && [$box getDX] < [$box getDY]} {
        lappend trunk_straps [list [expr {[$box xMin] - $trunk_margin}] [$box yMin] \
          [expr {[$box xMax] + $trunk_margin}] [$box yMax]]
      }
    }
  }
}

# Metal1 shapes of a pin as {xlo ylo xhi yhi}, for its cell moved by shift
proc pin_spans {iterm shift} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set place [$inst getBBox]
  set spans {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
      if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $xhi}] [expr {[$master getWidth] - $xlo}]] xlo xhi
      }
      if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $yhi}] [expr {[$master getHeight] - $ylo}]] ylo yhi
      }
      lappend spans [list [expr {[$place xMin] + $xlo + $shift}] [expr {[$place yMin] + $ylo}] \
        [expr {[$place xMin] + $xhi + $shift}] [expr {[$place yMin] + $yhi}]]
    }
  }
  return $spans
}

proc column_clear {x ylo yhi} {
  foreach strap $::trunk_straps {
    lassign $strap sxlo sylo sxhi syhi
    if {$x > $sxlo && $x < $sxhi && $yhi > $sylo && $ylo < $syhi} {
      return 0
    }
  }
  return 1
}

# Stack points of a pin on the track grid, and unless asked otherwise clear
# of the straps. The one whose first via's Metal1 landing lies most on the
# pin comes first, and among equals the one nearest the middle of its pin
# shape. The router's own access point on a long finger lies near its
# middle, and a stack point at the finger's end left the router a Metal2
# step from its access point to the stack (run R12).
proc stack_points {iterm shift {clear 1}} {
  set points {}
  foreach span [pin_spans $iterm $shift] {
    lassign $span xlo ylo xhi yhi
    for {set x [expr {($xlo / $::trunk_pitch_x + 1) * $::trunk_pitch_x}]} {$x < $xhi} {incr x $::trunk_pitch_x} {
      if {$clear && ![column_clear $x $ylo $yhi]} continue
      for {set y [expr {($ylo / $::trunk_pitch_y) * $::trunk_pitch_y}]} {$y <= $yhi + $::trunk_pitch_y} {incr y $::trunk_pitch_y} {
        if {$y < $ylo - 0.1 * $::trunk_dbu || $y > $yhi + 0.1 * $::trunk_dbu} continue
        set width  [expr {max(0, min($xhi, $x + 105) - max($xlo, $x - 105))}]
        set height [expr {max(0, min($yhi, $y + 145) - max($ylo, $y - 145))}]
        set offset [expr {abs(2 * $x - $xlo - $xhi) + abs(2 * $y - $ylo - $yhi)}]
        lappend points [list [expr {$width * $height}] $offset $x $y]
      }
    }
  }
  set points [lsort -integer -increasing -index 1 $points]
  return [lmap point [lsort -integer -decreasing -index 0 $points] {lrange $point 2 3}]
}

# Cells with a trunk pin, each with its trunk pins
proc trunk_cells {trunk_nets} {
  set cells [dict create]
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict lappend cells [$iterm getInst] $iterm
      }
    }
  }
  return $cells
}

# Every cell with a trunk pin moves sideways, a site at a time, until each
# of its trunk pins has a stack point, without landing on another such
# cell. The cells are then fixed, and the caller legalizes the rest.
proc clear_trunk_cells {trunk_nets} {
  set cells [trunk_cells $trunk_nets]
  set moved 0
  dict for {inst iterms} $cells {
    set best ""
    for {set step 0} {$step <= 40 && $best eq ""} {incr step} {
      foreach shift [lsort -unique [list [expr {$step * $::trunk_pitch_x}] [expr {-$step * $::trunk_pitch_x}]]] {
        set clear 1
        set box [$inst getBBox]
        foreach other [dict keys $cells] {
          set obox [$other getBBox]
          if {$other ne $inst && [$box xMin] + $shift < [$obox xMax] && [$box xMax] + $shift > [$obox xMin]
              && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
            set clear 0
          }
        }
        foreach iterm $iterms {
          if {[llength [stack_points $iterm $shift]] == 0} {
            set clear 0
          }
        }
        if {$clear} {
          set best $shift
          break
        }
      }
    }
    if {$best eq ""} {
      error "no place clear of the straps for [$inst getName]"
    }
    if {$best != 0} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $best}] $y
      incr moved
    }
    $inst setPlacementStatus FIRM
  }
  puts "trunk cells: [dict size $cells], moved clear of the straps: $moved"
}
