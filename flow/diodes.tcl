# ============================================================================
# diodes.tcl
# Antenna diodes at the pins of hardened blocks and SRAMs
# ============================================================================

# A hardened block's abstract carries no antenna figures, and an SRAM's
# figures leave out part of its own wire, so the router's antenna check
# can pass a net that the layout breaks: the gates behind a block input,
# the gates that a block output drives across the level, and an SRAM input
# with the SRAM's own metal. Such nets get a diode beside the pin: beside
# each input pin of a block or SRAM, just outside its edge, and beside each
# cell input that a block output drives (an SRAM's outputs take none). A
# diode protects a gate only on the layers that the route joins it by, so
# the ECO stage checks each SRAM input and each cell input that a block
# output drives once routed, and mends it (flow/diode_join.tcl); a block's
# inputs are protected inside the block. The resizer and the ECO put new
# nets between a pin and its old diode, so the pass runs again after each
# of them and adds a diode only where the net has none near the pin. Clock
# nets, do-not-touch nets (the top's trunks), the nets of tie cells and the
# nets given in skip take none. Each new diode is placed where it is meant
# to stand; the caller legalizes it.

# The instance names of new diodes carry the prefix and a count
set ::edge_diode_count 0

proc edge_diode_add {net x y prefix} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  while {[$block findInst ${prefix}_$::edge_diode_count] ne "NULL"} {
    incr ::edge_diode_count
  }
  set inst [odb::dbInst_create $block $diode ${prefix}_$::edge_diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::edge_diode_count
  return $inst
}

# Every placed cell is locked, so that the legalizer moves new diodes
# alone; returns the locked cells
proc lock_placed_cells {} {
  set held [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

# The placement check's verdict and the cells that it names: a list of 1
# when it fails (else 0) and a dict of the failing cells' names. A failing
# check whose report names no cell of the block stops the stage.
proc placement_faults {} {
  set block [ord::get_db_block]
  utl::redirectStringBegin
  set failed [catch {check_placement -verbose}]
  set report [utl::redirectStringEnd]
  set names [dict create]
  foreach line [split $report \n] {
    if {[regexp {^ (\S+)$} $line -> name] && [$block findInst $name] ne "NULL"} {
      dict set names $name 1
    }
  }
  if {$failed && [dict size $names] == 0} {
    error "placement check failed and its report names no cell:\n$report"
  }
  return [list $failed $names]
}

# New diodes legalized among the locked cells (held), which are released
# again, and the wires of the nets removed for an incremental global route.
# The placement check must then name no cell but those in tolerated (a dict
# of names from placement_faults before the diodes were added): the routed
# top holds trunk and clock gate cells on blocked layers and registers in
# their neighbours' padding from before its ECO, which the diodes leave
# as they are.
proc legalize_diodes_and_unroute {held nets {tolerated {}}} {
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  lassign [placement_faults] failed names
  set new [lmap name [dict keys $names] {expr {[dict exists $tolerated $name] ? [continue] : $name}}]
  if {[llength $new] > 0} {
    error "placement check: [llength $new] cells fail it that did not before the diodes: [lrange $new 0 19]"
  }
  if {$failed} {
    puts "placement check: [dict size $names] cells fail it as before the diodes"
  }
  global_connect
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# True when the net has a diode within reach (in database units,
# Manhattan) of the point
proc edge_diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc edge_diode_skipped {net skip} {
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    return 1
  }
  if {[lsearch -exact $skip $net] >= 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
    if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

# A spot inside a placement blockage beside the block (the top's keep-out
# above the partitions' north pins) moves to the blockage's far side
proc edge_diode_clear {x y outline width height} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    if {$y >= [$outline yMax]} {
      set y [$box yMax]
    } elseif {$y + $height <= [$outline yMin]} {
      set y [expr {[$box yMin] - $height}]
    } elseif {$x >= [$outline xMax]} {
      set x [$box xMax]
    } else {
      set x [expr {[$box xMin] - $width}]
    }
  }
  return [list $x $y]
}

# Adds the missing diodes and returns how many it added. reach is in um.
proc place_edge_diodes {prefix {skip {}} {reach 40}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set diode  [[ord::get_db] findMaster sg13g2_antennanp]
  set height [$diode getHeight]
  set width  [$diode getWidth]
  set near   [expr {round($reach * $dbu)}]
  set added  0
  set inputs 0
  set loads  0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || [edge_diode_skipped $net $skip]} continue
      if {[$iterm isInputSignal]} {
        # Just outside the edge that the pin lies on
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edges [list \
          [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $height}]] \
          [list [expr {[$outline yMax] - $y}] $x [$outline yMax]] \
          [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $width}] $y] \
          [list [expr {[$outline xMax] - $x}] [$outline xMax] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] -> dx dy
        lassign [edge_diode_clear $dx $dy $outline $width $height] dx dy
        if {[edge_diode_near $net $dx $dy $near]} continue
        edge_diode_add $net $dx $dy $prefix
        incr inputs
      } elseif {[$iterm isOutputSignal] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq "sg13g2_antennanp"} continue
          lassign [$cell getLocation] lx ly
          if {[edge_diode_near $net $lx $ly $near]} continue
          if {![info exists row_boxes]} {
            set row_boxes [diode_row_boxes]
          }
          # In line with the pin, with cells moved aside where no site is free
          if {[pin_diode_place $net $load 3 $prefix row_boxes 1] eq "NULL"} {
            edge_diode_add $net $lx $ly $prefix
          }
          incr loads
        }
      }
    }
  }
  puts "edge diodes: [expr {$inputs + $loads}] added, $inputs beside block inputs and $loads beside cells that block outputs drive"
  return [expr {$inputs + $loads}]
}

# ----------------------------------------------------------------------------
# Diodes in line with a port's pin
# ----------------------------------------------------------------------------

# A port's pins stand on the north or south edge on Metal2 or Metal4, whose
# tracks run north to south. A diode whose pin lies under the port's track
# is joined to the port by a straight wire on the pin's layer and the vias
# below it, where a diode beside the track needs a jog on Metal3 or Metal5,
# which the strict antenna count does not credit below that layer (flow
# /diode_join.tcl). The diode goes to the first free site in the rows next
# to the pin's edge whose diode pin takes the track, and stays there
# (FIRM), so that later legalization does not move it off the track.

# Boxes of placed instances and placement blockages in the rows within
# depth of the north and south edges of the core: a list of {xlo ylo xhi
# yhi movable}, movable 1 for a cell that the legalizer may move
proc port_diode_band {depth} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set south [expr {[$core yMin] + $depth}]
  set north [expr {[$core yMax] - $depth}]
  set boxes [list]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $south && [$box yMax] <= $north} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {[$inst getPlacementStatus] eq "PLACED"}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  return $boxes
}

# The diode's Metal1 pin: x offsets from its left edge at which a track
# lands on it, in database units, best first
proc port_diode_offsets {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set lo ""
  set hi ""
  foreach mpin [[$diode findMTerm A] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      # The narrowest x range that every shape of the pin's tall parts keeps
      if {[$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} continue
      set lo [expr {$lo eq "" ? [$box xMin] : max($lo, [$box xMin])}]
      set hi [expr {$hi eq "" ? [$box xMax] : min($hi, [$box xMax])}]
    }
  }
  if {$lo eq ""} {
    error "port diodes: the diode's pin has no upright Metal1 shape"
  }
  set pitch  [expr {round(0.48 * $dbu)}]
  set offsets [list]
  for {set x 0} {$x <= [$diode getWidth]} {incr x $pitch} {
    if {$x >= $lo && $x <= $hi} {
      lappend offsets $x
    }
  }
  if {[llength $offsets] == 0} {
    lappend offsets [expr {($lo + $hi) / 2}]
  }
  return $offsets
}

# Places a new diode on net in line with the pin at x on the edge (south or
# north), in the first free row within rows of that edge; boxes is the
# band's list (port_diode_band), to which the diode's box is added. With
# force, where no such site is free, the diode goes to the row nearest the
# edge whose site on the track only movable cells take, for the legalizer
# to move them aside. A track that no row's site reaches in line (a pin at
# a row's end) takes the nearest site, one or two sites off, likewise.
# Returns the instance, or NULL when no row has a site.
proc port_diode_place {net x edge rows prefix boxes_name {force 0}} {
  upvar $boxes_name boxes
  set block  [ord::get_db_block]
  set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set core   [$block getCoreArea]
  set candidates [list]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [$box yMin]
    if {$edge eq "south"} {
      set depth [expr {$y - [$core yMin]}]
    } else {
      set depth [expr {[$core yMax] - [$box yMax]}]
    }
    if {$depth < 0 || $depth >= $rows * $height} continue
    lappend candidates [list $depth $row]
  }
  set candidates [lsort -integer -index 0 $candidates]
  return [diode_site_place $net $x [lmap candidate $candidates {lindex $candidate 1}] $prefix boxes $force]
}

# Places a new diode on net on the first site, in the rows in the order
# given, on which a track at x lands on the diode's pin and that no box of
# boxes takes (with force, in a second pass, no box of a fixed cell), then
# one and two sites off likewise; the diode's box is added to boxes and the
# diode is FIRM. Returns the instance, or NULL.
proc diode_site_place {net x rows prefix boxes_name {force 0}} {
  upvar $boxes_name boxes
  set block  [ord::get_db_block]
  set diode  [[ord::get_db] findMaster sg13g2_antennanp]
  set width  [$diode getWidth]
  set height [$diode getHeight]
  set passes [expr {$force ? {{free 0} {movable 0} {free 1} {movable 1} {free 2} {movable 2}}
                           : {{free 0} {free 1} {free 2}}}]
  foreach step $passes {
  lassign $step pass shift
  foreach row $rows {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    foreach offset [port_diode_offsets] {
     foreach sign {1 -1} {
      set left [expr {$x - $offset + $sign * $shift * $site}]
      if {($left - $row_x) % $site != 0} continue
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set free 1
      foreach other $boxes {
        lassign $other oxlo oylo oxhi oyhi movable
        if {$pass eq "movable" && $movable} continue
        if {$left < $oxhi && $oxlo < $left + $width && [$box yMin] < $oyhi && $oylo < [$box yMin] + $height} {
          set free 0
          break
        }
      }
      if {!$free} continue
      while {[$block findInst ${prefix}_$::edge_diode_count] ne "NULL"} {
        incr ::edge_diode_count
      }
      set inst [odb::dbInst_create $block $diode ${prefix}_$::edge_diode_count]
      incr ::edge_diode_count
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      [$inst findITerm A] connect $net
      lappend boxes [list $left [$box yMin] [expr {$left + $width}] [expr {[$box yMin] + $height}] 0]
      return $inst
     }
    }
  }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Diodes in line with a cell's or an SRAM's input pin
# ----------------------------------------------------------------------------

# A cell input's pin stands on Metal1, an SRAM's on its south edge, and a
# Metal2 track runs north to south over each. A diode whose pin takes the
# same track in a row next to it is joined to the pin by a straight Metal2
# wire; a diode legalized beside the cell is reached by a jog that the
# router may draw on Metal3, above the layer that the strict antenna count
# credits (flow/diode_join.tcl).

# Boxes of placed instances and placement blockages by row: a dict from a
# row's lower edge to a list of {xlo ylo xhi yhi movable}, as
# port_diode_band gives them
proc diode_row_boxes {} {
  set block [ord::get_db_block]
  set rows  [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
  set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set boxes [dict create]
  set shapes [list]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {[$inst getPlacementStatus] eq "PLACED"}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  foreach shape $shapes {
    lassign $shape xlo ylo xhi yhi
    foreach y $rows {
      if {$y < $yhi && $ylo < $y + $height} {
        dict lappend boxes $y $shape
      }
    }
  }
  return $boxes
}

# The x of the Metal2 track nearest the middle of an instance pin's box,
# or the middle where no track crosses the box
proc pin_track_x {iterm} {
  if {![info exists ::pin_track_xs]} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
    set ::pin_track_xs [expr {$grid eq "NULL" ? {} : [lsort -integer [$grid getGridX]]}]
  }
  set box    [$iterm getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set best   ""
  foreach x $::pin_track_xs {
    if {$x < [$box xMin]} continue
    if {$x > [$box xMax]} break
    if {$best eq "" || abs($x - $middle) < abs($best - $middle)} {
      set best $x
    }
  }
  return [expr {$best eq "" ? $middle : $best}]
}

# Places a new diode on net in line with the input pin (iterm) of a cell or
# an SRAM, in the free rows within rows of the pin, nearest first
# (diode_site_place, with force as there); row_boxes is a dict of
# diode_row_boxes, to which the diode's box is added. Returns the instance,
# or NULL.
proc pin_diode_place {net iterm rows prefix row_boxes_name {force 0}} {
  upvar $row_boxes_name row_boxes
  set block  [ord::get_db_block]
  set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set box    [$iterm getBBox]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  set x      [pin_track_x $iterm]
  set near   [list]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set distance [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y)}]
    if {$distance > $rows * $height || ($x < [$rbox xMin] || $x > [$rbox xMax])} continue
    lappend near [list $distance $row]
  }
  set near [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
  set span [expr {20 * $height}]
  set boxes [list]
  foreach row $near {
    set key [[$row getBBox] yMin]
    if {![dict exists $row_boxes $key]} continue
    foreach other [dict get $row_boxes $key] {
      if {[lindex $other 2] >= $x - $span && [lindex $other 0] <= $x + $span} {
        lappend boxes $other
      }
    }
  }
  set inst [diode_site_place $net $x $near $prefix boxes $force]
  if {$inst ne "NULL"} {
    set dbox [$inst getBBox]
    dict lappend row_boxes [$dbox yMin] [list [$dbox xMin] [$dbox yMin] [$dbox xMax] [$dbox yMax] 0]
  }
  return $inst
}

# The x of a port's pin and its edge (south or north)
proc port_pin_edge {bterm} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    return [list $x south]
  }
  if {[$box yMax] >= [$die yMax]} {
    return [list $x north]
  }
  error "port diodes: the pin of [$bterm getName] is on neither the north nor the south edge"
}
