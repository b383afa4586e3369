# ============================================================================
# diode_join.tcl
# Diodes joined to a pin below the metal that charges its gates
# ============================================================================

# A diode or a driver protects a gate on a metal layer only when the wire
# that joins them lies on that layer or below: etching a layer leaves the
# metal above it unbuilt. The router's antenna check counts a diode joined
# through any metal. The procedures here read a net's routed wire, join its
# shapes on the layers up to a limit, and tell whether a pin shares such a
# piece of wire with a diode or a cell output. A pin joined so on the layers
# up to its own pin layer is protected from every wire that reaches it.

source [file join [file dirname [info script]] wire_shapes.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# Routing level of a tech layer, or of the lower and upper layers of a via
proc join_level {layer} {
  return [$layer getRoutingLevel]
}

proc join_via_levels {via} {
  return [list [join_level [$via getBottomLayer]] [join_level [$via getTopLayer]]]
}

# Layers of a pin, as routing levels, with its box
proc join_iterm_pin {iterm} {
  set levels [list]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        lappend levels [$layer getRoutingLevel]
      }
    }
  }
  set box [$iterm getBBox]
  return [list [lsort -unique -integer $levels] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc join_bterm_pins {bterm} {
  set pins [list]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [list [[$box getTechLayer] getRoutingLevel]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $pins
}

proc join_overlap {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  return [expr {$axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi}]
}

proc join_find {parent node} {
  upvar $parent up
  while {$up($node) != $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

# The shapes of a net's wire as {levels box} items (levels: one for a wire,
# two for a via), read once a net and session
proc join_items {net} {
  if {[info exists ::join_item_cache($net)]} {
    return $::join_item_cache($net)
  }
  set items [list]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape -> via x y
        lappend items [list [join_via_levels $via] [list $x $y $x $y]]
      } else {
        lassign $shape -> layer xlo ylo xhi yhi
        lappend items [list [list [join_level $layer]] [list $xlo $ylo $xhi $yhi]]
      }
    }
  }
  set ::join_item_cache($net) $items
  return $items
}

# Forgets the wires read, after a route
proc join_forget {} {
  array unset ::join_item_cache
}

# The wire's pieces on the levels up to limit: a list of pieces, each a list
# of {levels box} items. Two items join where they share a level and their
# boxes touch; each level's items are swept in order of x.
proc join_pieces {net limit} {
  set items [list]
  foreach item [join_items $net] {
    if {[lindex $item 0 end] <= $limit} {
      lappend items $item
    }
  }
  set count [llength $items]
  array set up {}
  set by_level [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set up($i) $i
    set item [lindex $items $i]
    foreach level [lindex $item 0] {
      dict lappend by_level $level [list [lindex $item 1 0] $i]
    }
  }
  dict for {level entries} $by_level {
    set entries [lsort -integer -index 0 $entries]
    set size [llength $entries]
    for {set a 0} {$a < $size} {incr a} {
      set i [lindex $entries $a 1]
      set ibox [lindex $items $i 1]
      set ixhi [lindex $ibox 2]
      for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
        lassign [lindex $entries $b] jxlo j
        if {$jxlo > $ixhi} break
        if {[join_overlap $ibox [lindex $items $j 1]]} {
          set up([join_find up $i]) [join_find up $j]
        }
      }
    }
  }
  set pieces [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend pieces [join_find up $i] [lindex $items $i]
  }
  return [dict values $pieces]
}

# Indices of the pieces that a pin ({levels box}) touches
proc join_touched {pieces pin} {
  lassign $pin levels box
  set touched [list]
  set index 0
  foreach piece $pieces {
    foreach item $piece {
      lassign $item ilevels ibox
      set shared 0
      foreach level $levels {
        if {$level in $ilevels} {
          set shared 1
        }
      }
      if {$shared && [join_overlap $ibox $box]} {
        lappend touched $index
        break
      }
    }
    incr index
  }
  return $touched
}

# Summed length of a piece's wires (in database units)
proc join_length {piece} {
  set length 0
  foreach item $piece {
    lassign $item levels box
    if {[llength $levels] > 1} continue
    lassign $box xlo ylo xhi yhi
    incr length [expr {max($xhi - $xlo, $yhi - $ylo)}]
  }
  return $length
}

# True when a diode or a cell output of the net shares a piece of wire with
# the pins, in each piece that needs it. reach is empty for a pin that must
# share its piece on the levels up to limit with a guard, whatever the
# wire; otherwise each piece that the pins reach on the levels from limit
# up to the net's highest, holding more than reach (in database units) of
# wire, needs one.
proc join_protected {net pins limit reach} {
  set guards [list]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" ||
        ([$iterm isOutputSignal] && ![[$inst getMaster] isBlock])} {
      lappend guards [join_iterm_pin $iterm]
    }
  }
  set levels [list $limit]
  if {$reach ne ""} {
    set top $limit
    foreach item [join_items $net] {
      set top [expr {max($top, [lindex $item 0 end])}]
    }
    for {set level [expr {$limit + 1}]} {$level <= $top} {incr level} {
      lappend levels $level
    }
  }
  foreach level $levels {
    set pieces [join_pieces $net $level]
    set reached [list]
    foreach pin $pins {
      lappend reached {*}[join_touched $pieces $pin]
    }
    set reached [lsort -unique -integer $reached]
    if {[llength $reached] == 0} continue
    if {$reach ne ""} {
      set length 0
      foreach index $reached {
        incr length [join_length [lindex $pieces $index]]
      }
      if {$length <= $reach} continue
    }
    set guarded 0
    foreach guard $guards {
      foreach index [join_touched $pieces $guard] {
        if {$index in $reached} {
          set guarded 1
        }
      }
    }
    if {!$guarded} {
      return 0
    }
  }
  return 1
}

# The pins to protect at this level, each {net name pins limit reach}
# (see join_protected). With ports set: every input port of the block,
# which must share its piece of wire on the levels up to its pin layer with
# a diode, since the level above may draw any wire to it. Otherwise, at a
# level with hardened blocks: every SRAM input and every cell input that a
# block output drives, from its pin layer (Metal2 at least) up, with reach
# in um; the blocks' inputs are their own level's targets. Nets in skip,
# clock nets, tie nets and do-not-touch nets are left out, as by the diode
# step.
proc join_targets {ports {skip {}} {reach 20}} {
  set block   [ord::get_db_block]
  set targets [list]
  if {$ports} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
      if {[edge_diode_skipped $net $skip]} continue
      set pins  [join_bterm_pins $bterm]
      set limit [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0 0}]]
      lappend targets [list $net [$bterm getName] $pins $limit ""]
    }
    return $targets
  }
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram [string match RM_IHPSG13_* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [edge_diode_skipped $net $skip]} continue
      if {$sram && [$iterm isInputSignal]} {
        set pin [join_iterm_pin $iterm]
        lappend targets [list $net "[$inst getName]/[[$iterm getMTerm] getName]" [list $pin] \
          [tcl::mathfunc::max 2 {*}[lindex $pin 0]] $reach]
      } elseif {!$sram && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
          set pin [join_iterm_pin $load]
          lappend targets [list $net "[[$load getInst] getName]/[[$load getMTerm] getName]" [list $pin] \
            [tcl::mathfunc::max 2 {*}[lindex $pin 0]] $reach]
        }
      }
    }
  }
  return $targets
}

# The targets whose pins no diode or cell output joins below their limit
proc join_unprotected {targets} {
  set left [list]
  foreach target $targets {
    lassign $target net name pins limit reach
    if {![join_protected $net $pins $limit $reach]} {
      lappend left $target
    }
  }
  return $left
}

# Padding of the padded masters in sites, {left right} by master, read
# once a session from the level's padding rules (RULES_DIR/padding.tcl)
proc diode_padding {} {
  if {![info exists ::diode_padding]} {
    set ::diode_padding [dict create]
    set handle [open $::env(RULES_DIR)/padding.tcl]
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_placement_padding -masters (\S+)\s+-left (\d+) -right (\d+)} $line -> master left right]} {
        dict set ::diode_padding $master [list $left $right]
      }
    }
    close $handle
  }
  return $::diode_padding
}

# A diode in line with a pin stays where it is put (FIRM), and the
# legalizer cannot give a padded cell that it holds its padding: a diode
# one site beside a padded u_merge register failed the placement check in
# the top's ECO (run R51e). Each of the new diodes that stands inside the
# padding of a cell in its row which the legalizer will not move (any
# status but PLACED) goes back to PLACED, for the legalizer to move it
# clear. Returns how many.
proc release_padded_diodes {diodes} {
  set block   [ord::get_db_block]
  set padding [diode_padding]
  set site    [[[lindex [$block getRows] 0] getSite] getWidth]
  set by_row  [dict create]
  foreach diode $diodes {
    if {[$diode getPlacementStatus] eq "FIRM"} {
      dict lappend by_row [[$diode getBBox] yMin] $diode
    }
  }
  set released 0
  if {[dict size $by_row] == 0} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED PLACED}} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $padding $master]} continue
    set box [$inst getBBox]
    if {![dict exists $by_row [$box yMin]]} continue
    lassign [dict get $padding $master] left right
    set xlo [expr {[$box xMin] - $left * $site}]
    set xhi [expr {[$box xMax] + $right * $site}]
    foreach diode [dict get $by_row [$box yMin]] {
      set dbox [$diode getBBox]
      if {[$diode getPlacementStatus] eq "FIRM" && [$dbox xMin] < $xhi && $xlo < [$dbox xMax]} {
        $diode setPlacementStatus PLACED
        incr released
      }
    }
  }
  if {$released > 0} {
    puts "diodes in line: $released inside a held cell's padding, left to the legalizer"
  }
  return $released
}

# Each unprotected pin gets a new diode on the first free site in line with
# its pin: a port's within eight rows of its edge (port_diode_place,
# flow/diodes.tcl), a cell's or an SRAM's input's within three rows of the
# pin (pin_diode_place). An input with no such site gets its diode on the
# pin, from where the legalizer moves it, the new diodes alone, to the
# nearest free site, and so does a diode inside a held cell's padding
# (release_padded_diodes). Cells that failed the placement check before the
# diodes may fail it after them (legalize_diodes_and_unroute). The diodes'
# nets lose their wires and are routed again with the level's detailed
# route (route_in_detail, flow/detailed_route.tcl), in rounds while pins
# stay unprotected. Returns the count of pins left unprotected and the last
# route's violations (violations when no round routed).
proc mend_diode_joins {name ports skip rounds violations} {
  set block  [ord::get_db_block]
  set diode  [[ord::get_db] findMaster sg13g2_antennanp]
  set core   [$block getCoreArea]
  set xmax   [expr {[$core xMax] - [$diode getWidth]}]
  set ymax   [expr {[$core yMax] - [$diode getHeight]}]
  set port_rows 8
  for {set round 0} {1} {incr round} {
    join_forget
    set left [join_unprotected [join_targets $ports $skip]]
    puts "diode joins, round $round: [llength $left] pins without a diode joined below their limit"
    foreach target $left {
      lassign $target net pin_name pins limit
      puts "  $pin_name (net [$net getName], from Metal$limit)"
    }
    if {[llength $left] == 0 || $round == $rounds} {
      return [list [llength $left] $violations]
    }
    set tolerated [lindex [placement_faults] 1]
    set held [lock_placed_cells]
    unset -nocomplain row_boxes
    global_route -start_incremental
    set nets [dict create]
    if {$ports} {
      set band [port_diode_band [expr {$port_rows * [$diode getHeight]}]]
    }
    set diodes [list]
    foreach target $left {
      lassign $target net pin_name pins
      if {$ports} {
        lassign [port_pin_edge [$block findBTerm $pin_name]] x edge
        set diode [port_diode_place $net $x $edge $port_rows antenna_join band]
        if {$diode eq "NULL"} {
          error "diode joins: no free site in line with $pin_name within $port_rows rows"
        }
        lappend diodes $diode
      } else {
        set slash [string last / $pin_name]
        set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {![info exists row_boxes]} {
          set row_boxes [diode_row_boxes]
        }
        set diode [pin_diode_place $net $iterm 3 antenna_join row_boxes]
        lappend diodes $diode
        if {$diode eq "NULL"} {
          lassign [lindex $pins 0 1] xlo ylo xhi yhi
          set x [expr {min(max(($xlo + $xhi) / 2, [$core xMin]), $xmax)}]
          set y [expr {min(max(($ylo + $yhi) / 2, [$core yMin]), $ymax)}]
          edge_diode_add $net $x $y antenna_join
          puts "  $pin_name: no free site in line within 3 rows, diode legalized beside the pin"
        }
      }
      dict set nets $net 1
    }
    release_padded_diodes [lmap diode $diodes {expr {$diode eq "NULL" ? [continue] : $diode}}]
    legalize_diodes_and_unroute $held [dict keys $nets] $tolerated
    global_route -end_incremental
    set violations [route_in_detail ${name}_join$round]
  }
}
