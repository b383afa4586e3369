# ============================================================================
# abstract_lef.tcl
# Block abstract with the reserved Metal5 tracks open
# ============================================================================

# Run from the repository root:
#   ABSTRACT_LEF=FILE.lef openroad -no_init -exit -db DATABASE.odb flow/abstract_lef.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "abstract_lef: FAIL $message"
  exit 1
}

proc um {value} {
  return [string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .]
}

proc rect {box} {
  return "RECT [join [lmap value $box {um $value}]] ;"
}

proc inside {inner outer} {
  lassign $inner xlo ylo xhi yhi
  lassign $outer oxlo oylo oxhi oyhi
  return [expr {$xlo >= $oxlo && $ylo >= $oylo && $xhi <= $oxhi && $yhi <= $oyhi}]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no database is open (give it with -db)"
}
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set design [$block getName]
set die    [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die of $design does not start at the origin, where the track grid starts"
}
set width  [$die xMax]
set height [$die yMax]
set outline [list 0 0 $width $height]

set rules_dir [setting RULES_DIR build/rules]
if {![file readable $rules_dir/grid.tcl]} {
  fail "cannot read $rules_dir/grid.tcl (run flow/rules/make_rules.tcl first)"
}
source $rules_dir/grid.tcl

set lef_file [setting ABSTRACT_LEF build/handoff/$design/$design.lef]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer  TopMetal1

# ============================================================================
# Pins
# ============================================================================

# Each pin as {name direction use ports}, each port a list of {layer box}
set pins {}
set sides [dict create]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  set supply [expr {$use in {POWER GROUND}}]
  set direction [string map {FEEDTHRU INOUT} [$bterm getIoType]]

  set shapes {}
  foreach bpin [$bterm getBPins] {
    set port {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        fail "pin $name has a shape on no layer"
      }
      lappend port [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    lappend shapes $port
  }

  # A supply pin holds the straps and, at the die edges, short boxes that
  # lie inside them. Those are left out.
  set ports {}
  foreach port $shapes {
    set kept {}
    foreach shape $port {
      lassign $shape layer box
      if {$supply && $layer ne $supply_layer} {
        fail "supply pin $name has a shape on $layer, where the straps are on $supply_layer"
      }
      if {!$supply && $layer ni $signal_layers} {
        fail "signal pin $name has a shape on $layer, outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
      }
      set covered 0
      if {$supply} {
        foreach other [concat {*}$shapes] {
          if {$other ne $shape && [lindex $other 0] eq $layer && [inside $box [lindex $other 1]]} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        lappend kept $shape
      }
    }
    if {[llength $kept] > 0} {
      lappend ports $kept
    }
  }
  if {[llength $ports] == 0} {
    fail "pin $name has no shape"
  }

  # Signal pins sit on the outline's edges
  if {!$supply} {
    foreach shape [concat {*}$ports] {
      lassign $shape layer box
      lassign $box xlo ylo xhi yhi
      set side [expr {$ylo == 0 ? "south" : $yhi == $height ? "north" : $xlo == 0 ? "west" : $xhi == $width ? "east" : ""}]
      if {$side eq ""} {
        fail "pin $name has a shape off the outline's edges at [um $xlo] [um $ylo] [um $xhi] [um $yhi]"
      }
      dict incr sides "$side $layer"
    }
  }
  lappend pins [list $name $direction $use $ports]
}

set supply_shapes {}
foreach pin $pins {
  lassign $pin name direction use ports
  if {$use in {POWER GROUND}} {
    lappend supply_shapes {*}[concat {*}$ports]
    puts [format "abstract_lef: supply pin %-4s %3d straps on %s" $name [llength [concat {*}$ports]] $supply_layer]
  }
}
dict for {side count} $sides {
  puts [format "abstract_lef: signal pin shapes %-5s %-7s %4d" {*}$side $count]
}

# ============================================================================
# Obstructions
# ============================================================================

# Metal1 to Metal4 are obstructed over the whole outline, Metal5 in bands
# between the reserved tracks. Each track is left open for a minimum-width
# wire and the minimum spacing to either side, so that the chip can route
# its reference and bias lines along it over the block.
set obstructions [dict create]
foreach layer [lrange $signal_layers 0 end-1] {
  dict lappend obstructions $layer $outline
}

set pitch [expr {round($::rules_reserved_pitch * $dbu)}]
set y0    [expr {round($::rules_reserved_y0 * $dbu)}]
set keep  [expr {round($::rules_reserved_width * $dbu) / 2 + round($::rules_reserved_spacing * $dbu)}]
set first [expr {int(ceil(double(-$keep - $y0) / $pitch))}]
set last  [expr {int(floor(double($height + $keep - $y0) / $pitch))}]
set bottom 0
for {set index $first} {$index <= $last} {incr index} {
  set track [expr {$y0 + $index * $pitch}]
  if {$track - $keep > $bottom} {
    dict lappend obstructions Metal5 [list 0 $bottom $width [expr {$track - $keep}]]
  }
  set bottom [expr {max($bottom, $track + $keep)}]
}
if {$bottom < $height} {
  dict lappend obstructions Metal5 [list 0 $bottom $width $height]
}
puts "abstract_lef: reserved Metal5 tracks [expr {$last - $first + 1}] open [um [expr {2 * $keep}]] um wide,\
  [llength [dict get $obstructions Metal5]] Metal5 bands"

# TopMetal1 outside the supply straps: straps, landings and macro shapes of
# the block that no pin covers. Signal nets route on Metal5 at most.
proc strap_covers {box} {
  foreach strap $::supply_shapes {
    if {[inside $box [lindex $strap 1]]} {
      return 1
    }
  }
  return 0
}

set top_layer [$tech findLayer $supply_layer]
set top_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $top_layer} {
            lappend top_shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $top_layer} {
        lappend top_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] is placed $orient, which this script does not read"
  }
  set place [$inst getBBox]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $top_layer} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $xhi}] [expr {[$master getWidth] - $xlo}]] xlo xhi
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $yhi}] [expr {[$master getHeight] - $ylo}]] ylo yhi
    }
    lappend top_shapes [list [expr {[$place xMin] + $xlo}] [expr {[$place yMin] + $ylo}] \
      [expr {[$place xMin] + $xhi}] [expr {[$place yMin] + $yhi}]]
  }
}
set top_blocked [lmap box $top_shapes {
  if {[strap_covers $box]} continue
  set box
}]
if {[llength $top_blocked] > 0} {
  dict set obstructions $supply_layer $top_blocked
}
puts "abstract_lef: $supply_layer shapes [llength $top_shapes], [llength $top_blocked] outside the supply pins"

# ============================================================================
# Abstract
# ============================================================================

file mkdir [file dirname $lef_file]
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"

foreach pin $pins {
  lassign $pin name direction use ports
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach port $ports {
    puts $lef "    PORT"
    set current ""
    foreach shape [lsort -index 0 $port] {
      lassign $shape layer box
      if {$layer ne $current} {
        puts $lef "      LAYER $layer ;"
        set current $layer
      }
      puts $lef "        [rect $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# A band is wider than 0.39 um, beside which the kit's spacing table asks
# more than the open track leaves, so a router that read the bands at their
# own width would find no room on the track. They are given the minimum
# width for spacing instead. Every block shape under them keeps the spacing
# of its own width from the reserved tracks, which the track report checks.
set min_width [um [[$tech findLayer Metal5] getWidth]]
puts $lef "  OBS"
foreach layer [concat $signal_layers $supply_layer] {
  if {![dict exists $obstructions $layer]} {
    continue
  }
  if {$layer eq "Metal5"} {
    puts $lef "    LAYER $layer DESIGNRULEWIDTH $min_width ;"
  } else {
    puts $lef "    LAYER $layer ;"
  }
  foreach box [dict get $obstructions $layer] {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract_lef: wrote $lef_file, [llength $pins] pins"

# ============================================================================
# Check
# ============================================================================

set ::env(ABSTRACT_LEF) $lef_file
source [file join [file dirname [info script]] abstract_check.tcl]
