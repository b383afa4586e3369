# ============================================================================
# track_report.tcl
# Reserved Metal5 tracks and clock trunk rules
# ============================================================================

# Run from the repository root: openroad -no_init -exit -db DATABASE.odb scripts/track_report.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "track_report: FAIL $message"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no database is open (give it with -db)"
}
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set die    [$block getDieArea]
set metal5 [$tech findLayer Metal5]

set rules_dir [setting RULES_DIR build/rules]
if {![file readable $rules_dir/grid.tcl]} {
  fail "cannot read $rules_dir/grid.tcl (run flow/rules/make_rules.tcl first)"
}
source $rules_dir/grid.tcl

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/rules/clock_trunk.tcl
source $script_dir/../flow/wire_shapes.tcl

set cell_lib [setting SC_LIB $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
if {![file readable $cell_lib]} {
  fail "cannot read $cell_lib"
}
read_liberty $cell_lib

puts "track_report: block [$block getName], die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] um"

# ============================================================================
# Shapes of the block
# ============================================================================

# Every metal box of the block as {layer net xlo ylo xhi yhi kind}, where net
# is empty for shapes of no net. A via's boxes carry its number as well.
# Shapes of hardened partitions are left to their own report.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc signal_shapes {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set name [$net getName]
  set shapes {}
  foreach item [wire_shapes $wire] {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      incr ::via_count
      dict lappend ::via_points $name [list $::via_count $x $y \
        [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [via_boxes $via $x $y] {
        lassign $box layer xlo ylo xhi yhi
        if {$layers eq "all" || $layer in $layers} {
          lappend shapes [list $layer $name $xlo $ylo $xhi $yhi via $::via_count]
        }
      }
    } else {
      lassign $item kind layer xlo ylo xhi yhi
      set layer [$layer getName]
      if {$layers eq "all" || $layer in $layers} {
        lappend shapes [list $layer $name $xlo $ylo $xhi $yhi $kind]
      }
    }
  }
  return $shapes
}

proc supply_shapes {net layers} {
  set shapes {}
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [via_boxes $via $x $y] {
          lassign $box layer xlo ylo xhi yhi
          if {$layer in $layers} {
            lappend shapes [list $layer $name $xlo $ylo $xhi $yhi "supply via"]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] in $layers} {
        lappend shapes [list [[$sbox getTechLayer] getName] $name \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] "supply wire"]
      }
    }
  }
  return $shapes
}

proc pin_shapes {} {
  set shapes {}
  foreach bterm [$::block getBTerms] {
    set name [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] $name \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"]
      }
    }
  }
  return $shapes
}

# Pins and obstructions of placed cells and macros, for the layers asked
proc instance_shapes {layers partition_masters} {
  set shapes {}
  set masters [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $partition_masters [$master getName]] >= 0} {
      continue
    }
    if {![dict exists $masters [$master getName]]} {
      set local {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layers} {
              lappend local [list [$layer getName] [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
          lappend local [list [$layer getName] "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set masters [$master getName] $local
    }
    set local [dict get $masters [$master getName]]
    if {[llength $local] == 0} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      fail "[$inst getName] is placed $orient, which this report does not read"
    }
    set place [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach entry $local {
      lassign $entry layer mterm xlo ylo xhi yhi
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $xhi}] [expr {$width - $xlo}]] xlo xhi
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi
      }
      set net ""
      if {$mterm ne ""} {
        set iterm [$inst findITerm $mterm]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set net [[$iterm getNet] getName]
        }
      }
      lappend shapes [list $layer $net \
        [expr {[$place xMin] + $xlo}] [expr {[$place yMin] + $ylo}] \
        [expr {[$place xMin] + $xhi}] [expr {[$place yMin] + $yhi}] "cell [$inst getName]"]
    }
  }
  return $shapes
}

proc fill_shapes {} {
  set shapes {}
  foreach fill [$::block getFills] {
    set rect [$fill getRect]
    lappend shapes [list [[$fill getTechLayer] getName] "" \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill]
  }
  return $shapes
}

# Only Metal4 and Metal5 matter, except for the trunk nets, whose every
# layer is read
set partitions [partition_instances $::rules_partitions]
lassign [clock_trunk $::rules_partitions] trunk_nets trunk_pins
set trunk_names [dict create]
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
}

set shapes {}
set via_count 0
set via_points [dict create]
set routed_nets 0
set upper {Metal4 Metal5}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    lappend shapes {*}[supply_shapes $net $upper]
  } else {
    set found [signal_shapes $net [expr {[dict exists $trunk_names [$net getName]] ? "all" : $upper}]]
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
    lappend shapes {*}$found
  }
}
lappend shapes {*}[pin_shapes]
lappend shapes {*}[fill_shapes]
lappend shapes {*}[instance_shapes $upper $::rules_partitions]
puts "track_report: [llength $shapes] metal shapes read, $routed_nets signal nets with wires"

# ============================================================================
# Reserved tracks
# ============================================================================

set pitch  [expr {round($::rules_reserved_pitch * $dbu)}]
set y0     [expr {round($::rules_reserved_y0 * $dbu)}]
set half   [expr {round($::rules_reserved_width * $dbu) / 2}]

# Expected tracks over the die, each of which must carry its obstruction
set expected {}
set first [expr {int(ceil(double([$die yMin] - $y0) / $pitch))}]
for {set y [expr {$y0 + $first * $pitch}]} {$y <= [$die yMax]} {incr y $pitch} {
  lappend expected $y
}

set covered [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5 || [$obstruction getInstance] ne "NULL"} {
    continue
  }
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    continue
  }
  set y [expr {$y0 + round(double(([$box yMin] + [$box yMax]) / 2 - $y0) / $pitch) * $pitch}]
  if {[$box yMin] <= max([$die yMin], $y - $half) && [$box yMax] >= min([$die yMax], $y + $half)} {
    dict set covered $y 1
  }
}
set open_tracks [expr {[llength $expected] - [dict size $covered]}]
puts "track_report: reserved Metal5 tracks [llength $expected] (pitch $::rules_reserved_pitch um from y $::rules_reserved_y0 um), [dict size $covered] obstructed"
if {[dict size $covered] == 0} {
  fail "no reserved Metal5 track is obstructed in this database"
}

# A shape breaks the rule when it comes closer to a reserved track's wire
# than the kit's spacing for the pair
set near 0
set samples {}
set kinds [dict create]
foreach shape $shapes {
  lassign $shape layer net xlo ylo xhi yhi kind
  if {$layer ne "Metal5"} {
    continue
  }
  dict incr kinds [lindex $kind 0]
  set width [expr {max(min($xhi - $xlo, $yhi - $ylo), 2 * $half)}]
  set spacing [$metal5 findV55Spacing $width [expr {$xhi - $xlo}]]
  set low  [expr {int(floor(double($ylo - $y0 - $half - $spacing) / $pitch))}]
  set high [expr {int(ceil(double($yhi - $y0 + $half + $spacing) / $pitch))}]
  for {set index $low} {$index <= $high} {incr index} {
    set track [expr {$y0 + $index * $pitch}]
    if {$track < [$die yMin] || $track > [$die yMax]} {
      continue
    }
    set gap [expr {max($ylo - ($track + $half), ($track - $half) - $yhi)}]
    if {$gap < $spacing} {
      incr near
      if {[llength $samples] < 20} {
        lappend samples "  $kind [expr {$net eq "" ? "" : "net $net "}]at [um $xlo] [um $ylo] [um $xhi] [um $yhi], track y [um $track]"
      }
      break
    }
  }
}
puts "track_report: Metal5 shapes checked [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
puts "track_report: block shapes within spacing of a reserved track  $near"
foreach line $samples {
  puts $line
}

# ============================================================================
# Clock trunk
# ============================================================================

proc grow {box margin} {
  lassign $box xlo ylo xhi yhi
  return [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]]
}

proc inside {box region} {
  lassign $box xlo ylo xhi yhi
  lassign $region rxlo rylo rxhi ryhi
  return [expr {$xlo >= $rxlo && $ylo >= $rylo && $xhi <= $rxhi && $yhi <= $ryhi}]
}

proc distance {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  set dx [expr {max(0, $bxlo - $axhi, $axlo - $bxhi)}]
  set dy [expr {max(0, $bylo - $ayhi, $aylo - $byhi)}]
  return [expr {hypot($dx, $dy)}]
}

proc overlaps {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  return [expr {$axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi}]
}

# Pin shapes of an instance terminal as {layer xlo ylo xhi yhi}
proc iterm_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] is placed $orient, which this report does not read"
  }
  set place [$inst getBBox]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
      if {$orient in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $xhi}] [expr {[$master getWidth] - $xlo}]] xlo xhi
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $yhi}] [expr {[$master getHeight] - $ylo}]] ylo yhi
      }
      lappend boxes [list [$layer getName] [expr {[$place xMin] + $xlo}] [expr {[$place yMin] + $ylo}] \
        [expr {[$place xMin] + $xhi}] [expr {[$place yMin] + $yhi}]]
    }
  }
  return $boxes
}

# The only trunk metal off Metal4 and Metal5 is a via stack straight down to
# a pin. It holds one via on every cut layer from Via3 down to the pin's
# layer, all on one point, the lowest touching the pin, and the router's
# patches for minimum area over that point. A partition's clock pin lies on
# Metal2 at the partition's edge, under the partition's obstruction on every
# layer, so its stack lands on a Metal2 stub within the pin's width instead.
# Stack and stub lie inside the pin's outline grown by 1.0 um.
set reach [expr {round(1.0 * $dbu)}]
set lower {Metal1 Metal2 Metal3}

set off_layer 0
set crowded 0
set unrouted 0
set trunk_samples {}

if {[llength $partitions] == 0} {
  puts "track_report: no partition instances at this level, so no clock trunk"
} else {
  if {[llength $trunk_pins] < 2 * [llength $partitions]} {
    fail "[llength $trunk_pins] partition clock pins reached by a trunk for [llength $partitions] partitions"
  }

  # Regions within reach of every pin of every trunk net
  set regions [dict create]
  foreach net $trunk_nets {
    set list {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend list [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend list [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]
    }
    dict set regions [$net getName] $list
  }

  # Pins and partition stubs on which a stack may land, for each net
  set landings [dict create]
  set stubs [dict create]
  foreach net $trunk_nets {
    set name [$net getName]
    set list {}
    foreach iterm [$net getITerms] {
      set boxes [iterm_boxes $iterm]
      lappend list {*}$boxes
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach pin $boxes {
        lassign $pin layer pxlo pylo pxhi pyhi
        if {$layer ne "Metal2"} {
          continue
        }
        set region [grow [lrange $pin 1 end] $reach]
        foreach shape $shapes {
          lassign $shape slayer snet sxlo sylo sxhi syhi kind
          if {$snet ne $name || $slayer ne "Metal2" || $kind ne "wire"} {
            continue
          }
          set box [list $sxlo $sylo $sxhi $syhi]
          if {$sxlo >= $pxlo && $sxhi <= $pxhi && [inside $box $region]} {
            dict set stubs "$name $box" 1
            lappend list [list Metal2 {*}$box]
          }
        }
      }
    }
    dict set landings $name $list
  }

  # Stacks: the net's vias below Metal4 grouped by point, each point holding
  # every layer from the landing up to Via3 into Metal4
  set via_boxes [dict create]
  foreach shape $shapes {
    lassign $shape layer net xlo ylo xhi yhi kind via
    if {$kind eq "via" && [dict exists $trunk_names $net]} {
      dict lappend via_boxes $via [list $layer $xlo $ylo $xhi $yhi]
    }
  }
  set stack_vias [dict create]
  set stack_points [dict create]
  foreach net $trunk_nets {
    set name [$net getName]
    if {![dict exists $::via_points $name]} {
      continue
    }
    set points [dict create]
    foreach entry [dict get $::via_points $name] {
      lassign $entry id x y bottom top
      if {$bottom in $lower} {
        dict lappend points "$x $y" $entry
      }
    }
    dict for {point entries} $points {
      lassign $point x y
      set bottoms [lmap entry $entries {lindex $entry 3}]
      set lowest [lindex $lower [tcl::mathfunc::min {*}[lmap layer $bottoms {lsearch $lower $layer}]]]
      set complete 1
      foreach layer [lrange $lower [lsearch $lower $lowest] end] {
        if {$layer ni $bottoms} {
          set complete 0
        }
      }
      if {!$complete} {
        continue
      }
      set landed 0
      foreach entry $entries {
        lassign $entry id
        if {[lindex $entry 3] ne $lowest} {
          continue
        }
        foreach box [dict get $via_boxes $id] {
          if {[lindex $box 0] ne $lowest} {
            continue
          }
          foreach pin [dict get $landings $name] {
            if {[lindex $pin 0] eq $lowest && [overlaps [lrange $box 1 end] [lrange $pin 1 end]]} {
              set landed 1
            }
          }
        }
      }
      if {$landed} {
        foreach entry $entries {
          dict set stack_vias [lindex $entry 0] 1
        }
        dict lappend stack_points $name [list $x $y]
      }
    }
  }

  proc in_stack {net layer kind box via} {
    if {$kind eq "via"} {
      return [dict exists $::stack_vias $via]
    }
    if {$kind eq "patch" && $layer ne "Metal5" && [dict exists $::stack_points $net]} {
      lassign $box xlo ylo xhi yhi
      foreach point [dict get $::stack_points $net] {
        lassign $point x y
        if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
          return 1
        }
      }
    }
    return [expr {$kind eq "wire" && [dict exists $::stubs "$net $box"]}]
  }

  # Trunk shapes on the rule's layers, and those off them
  set checked {}
  set counted_vias [dict create]
  foreach shape $shapes {
    lassign $shape layer net xlo ylo xhi yhi kind via
    if {![dict exists $trunk_names $net] || [string match "pin *" $kind]} {
      continue
    }
    set box [list $xlo $ylo $xhi $yhi]
    set at_pin 0
    foreach region [dict get $regions $net] {
      if {[inside $box $region]} {
        set at_pin 1
        break
      }
    }
    if {$at_pin && [in_stack $net $layer $kind $box $via]} {
      continue
    }
    if {$layer ni $::rules_trunk_layers} {
      if {$via ne ""} {
        if {[dict exists $counted_vias $via]} {
          continue
        }
        dict set counted_vias $via 1
      }
      incr off_layer
      if {[llength $trunk_samples] < 20} {
        lappend trunk_samples "  $kind of $net on $layer at [um $xlo] [um $ylo] [um $xhi] [um $yhi]"
      }
    } else {
      lappend checked $shape
    }
  }

  foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0 && $routed_nets > $unrouted} {
    fail "$unrouted trunk nets have no wires in a routed database"
  }

  # Neighbours on the same layer, binned so that each trunk shape meets only
  # the shapes around it
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach shape $shapes {
    lassign $shape layer net xlo ylo xhi yhi kind
    if {$layer ni $::rules_trunk_layers || [dict exists $trunk_names $net]} {
      continue
    }
    for {set bx [expr {$xlo / $bin}]} {$bx <= $xhi / $bin} {incr bx} {
      for {set by [expr {$ylo / $bin}]} {$by <= $yhi / $bin} {incr by} {
        dict lappend bins "$layer $bx $by" $shape
      }
    }
  }
  # Reserved-track obstructions are measured from the track grid below, the
  # rest are binned like any shape
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $::rules_trunk_layers} {
      continue
    }
    if {$layer eq "Metal5" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
        && [$box yMax] - [$box yMin] <= 2 * $half} {
      continue
    }
    set shape [list $layer "" [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$layer $bx $by" $shape
      }
    }
  }

  foreach shape $checked {
    lassign $shape layer net xlo ylo xhi yhi kind
    set required [expr {round([dict get $::rules_trunk_spacing $layer] * $::dbu)}]
    set box [list $xlo $ylo $xhi $yhi]
    set worst ""
    if {$layer eq "Metal5"} {
      set index [expr {round(double(($ylo + $yhi) / 2 - $y0) / $pitch)}]
      foreach track [list [expr {$y0 + ($index - 1) * $pitch}] [expr {$y0 + $index * $pitch}] [expr {$y0 + ($index + 1) * $pitch}]] {
        set reserved [list [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]]
        if {[distance $box $reserved] < $required} {
          set worst "reserved track y [um $track] at [um [distance $box $reserved]] um"
        }
      }
    }
    for {set bx [expr {($xlo - $required) / $bin}]} {$bx <= ($xhi + $required) / $bin} {incr bx} {
      for {set by [expr {($ylo - $required) / $bin}]} {$by <= ($yhi + $required) / $bin} {incr by} {
        if {![dict exists $bins "$layer $bx $by"]} {
          continue
        }
        foreach other [dict get $bins "$layer $bx $by"] {
          lassign $other olayer onet oxlo oylo oxhi oyhi okind
          set other_box [list $oxlo $oylo $oxhi $oyhi]
          set at_pin 0
          foreach region [dict get $regions $net] {
            if {[inside $other_box $region]} {
              set at_pin 1
              break
            }
          }
          if {$at_pin} {
            continue
          }
          if {[distance $box $other_box] < $required} {
            set worst "$okind[expr {$onet eq "" ? "" : " of $onet"}] at [um [distance $box $other_box]] um"
            break
          }
        }
        if {$worst ne ""} {
          break
        }
      }
      if {$worst ne ""} {
        break
      }
    }
    if {$worst ne ""} {
      incr crowded
      if {[llength $trunk_samples] < 40} {
        lappend trunk_samples "  $kind of $net on $layer at [um $xlo] [um $ylo] [um $xhi] [um $yhi] next to $worst"
      }
    }
  }

  puts "track_report: trunk nets [llength $trunk_nets] to [llength $trunk_pins] partition clock pins, [expr {[llength $trunk_nets] - $unrouted}] routed"
}
puts "track_report: trunk segments off [join $::rules_trunk_layers /]  $off_layer"
puts "track_report: trunk segments below double spacing  $crowded"
foreach line $trunk_samples {
  puts $line
}

# ============================================================================
# Verdict
# ============================================================================

set faults {}
if {$open_tracks > 0} {
  lappend faults "$open_tracks reserved tracks without an obstruction"
}
if {$near > 0} {
  lappend faults "$near shapes near reserved tracks"
}
if {$off_layer > 0} {
  lappend faults "$off_layer trunk segments off the trunk layers"
}
if {$crowded > 0} {
  lappend faults "$crowded trunk segments below double spacing"
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts "track_report: PASS"
