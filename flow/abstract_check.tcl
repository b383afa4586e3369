# ============================================================================
# abstract_check.tcl
# Reserved Metal5 tracks open in a block abstract
# ============================================================================

# Run from the repository root: ABSTRACT_LEF=FILE.lef tclsh flow/abstract_check.tcl
# flow/abstract_lef.tcl runs it on every abstract that it writes.

namespace eval abstract_check {
  variable failures {}
}

proc abstract_check::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc abstract_check::stop {message} {
  puts "abstract_check: FAIL $message"
  exit 1
}

proc abstract_check::miss {message} {
  variable failures
  puts "abstract_check: MISS $message"
  lappend failures $message
}

# Values in nanometres, so that the comparisons are exact
proc abstract_check::nm {value} {
  return [expr {round($value * 1000)}]
}

set abstract_check::lef_file  [abstract_check::setting ABSTRACT_LEF ""]
set abstract_check::rules_dir [abstract_check::setting RULES_DIR build/rules]
if {![file readable $abstract_check::rules_dir/grid.tcl]} {
  abstract_check::stop "cannot read $abstract_check::rules_dir/grid.tcl (run flow/rules/make_rules.tcl first)"
}
source $abstract_check::rules_dir/grid.tcl
if {$abstract_check::lef_file eq "" || ![file readable $abstract_check::lef_file]} {
  abstract_check::stop "cannot read the abstract '$abstract_check::lef_file' (give it with ABSTRACT_LEF)"
}

# ============================================================================
# Abstract
# ============================================================================

# Shapes as {section pin layer xlo ylo xhi yhi}, where section is PIN or OBS
namespace eval abstract_check {
  set handle [open $lef_file r]
  set text [read $handle]
  close $handle

  set macros 0
  set size {}
  set class ""
  set shapes {}
  set uses [dict create]
  set section ""
  set pin ""
  set layer ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        incr macros
      }
      CLASS {
        set class [lindex $words 1]
      }
      SIZE {
        set size [list [nm [lindex $words 1]] [nm [lindex $words 3]]]
      }
      PIN {
        set section PIN
        set pin [lindex $words 1]
        set layer ""
      }
      USE {
        if {$section eq "PIN"} {
          dict set uses $pin [lindex $words 1]
        }
      }
      OBS {
        set section OBS
        set pin ""
        set layer ""
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$layer eq "" || [llength $words] != 6} {
          stop "unreadable line in $lef_file: [string trim $line]"
        }
        lassign [lmap value [lrange $words 1 4] {nm $value}] xlo ylo xhi yhi
        lappend shapes [list $section $pin $layer \
          [expr {min($xlo, $xhi)}] [expr {min($ylo, $yhi)}] [expr {max($xlo, $xhi)}] [expr {max($ylo, $yhi)}]]
      }
      POLYGON {
        stop "polygon in $lef_file, which this check does not read"
      }
    }
  }
  if {$macros != 1 || [llength $size] != 2} {
    stop "$lef_file holds $macros macros, and one with a SIZE is wanted"
  }
  lassign $size width height
  puts "abstract_check: $lef_file, class $class, size [expr {$width / 1000.0}] by [expr {$height / 1000.0}] um,\
    [dict size $uses] pins, [llength $shapes] shapes"
}

# ============================================================================
# Reserved tracks
# ============================================================================

# Every track whose open room meets the outline: a minimum-width wire on it
# and the minimum spacing on either side, clear of every Metal5 shape
namespace eval abstract_check {
  set pitch [nm $::rules_reserved_pitch]
  set y0    [nm $::rules_reserved_y0]
  set keep  [expr {[nm $::rules_reserved_width] / 2 + [nm $::rules_reserved_spacing]}]
  set first [expr {int(ceil(double(-$keep - $y0) / $pitch))}]
  set last  [expr {int(floor(double($height + $keep - $y0) / $pitch))}]
  set tracks {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend tracks [expr {$y0 + $index * $pitch}]
  }

  set metal5 {}
  foreach shape $shapes {
    if {[lindex $shape 2] eq "Metal5"} {
      lappend metal5 $shape
    }
  }

  # Tracks whose open room a Metal5 shape reaches into
  set covered [dict create]
  foreach shape $metal5 {
    lassign $shape section name layer xlo ylo xhi yhi
    if {$xhi <= 0 || $xlo >= $width} {
      continue
    }
    set low  [expr {max($first, int(floor(double($ylo - $keep - $y0) / $pitch)))}]
    set high [expr {min($last, int(ceil(double($yhi + $keep - $y0) / $pitch)))}]
    for {set index $low} {$index <= $high} {incr index} {
      set track [expr {$y0 + $index * $pitch}]
      if {$ylo < $track + $keep && $yhi > $track - $keep && ![dict exists $covered $track]} {
        dict set covered $track [expr {$section eq "PIN" ? "pin $name" : "an obstruction"}]
      }
    }
  }
  puts "abstract_check: reserved Metal5 tracks [llength $tracks] (pitch $::rules_reserved_pitch um from y\
    $::rules_reserved_y0 um, open [expr {2 * $keep / 1000.0}] um), [dict size $covered] covered"
  foreach track [lrange [lsort -integer [dict keys $covered]] 0 4] {
    puts "  track y [expr {$track / 1000.0}] um under [dict get $covered $track]"
  }
  if {[dict size $covered] > 0} {
    miss "[dict size $covered] reserved Metal5 tracks covered"
  }

  # Between the tracks Metal5 is obstructed across the outline, since the
  # block's straps and wires lie there
  set union {}
  foreach shape [lsort -integer -index 4 $metal5] {
    lassign $shape section name layer xlo ylo xhi yhi
    if {$section ne "OBS" || $xlo > 0 || $xhi < $width} {
      continue
    }
    if {[llength $union] > 0 && $ylo <= [lindex $union end 1]} {
      lset union end 1 [expr {max([lindex $union end 1], $yhi)}]
    } else {
      lappend union [list $ylo $yhi]
    }
  }
  set spans {}
  set low 0
  foreach track $tracks {
    if {$track - $keep > $low} {
      lappend spans [list $low [expr {$track - $keep}]]
    }
    set low [expr {max($low, $track + $keep)}]
  }
  if {$low < $height} {
    lappend spans [list $low $height]
  }
  set open {}
  set index 0
  foreach span $spans {
    lassign $span low high
    while {$index < [llength $union] && [lindex $union $index 1] <= $low} {
      incr index
    }
    if {$index >= [llength $union] || [lindex $union $index 0] > $low || [lindex $union $index 1] < $high} {
      lappend open $span
    }
  }
  foreach span [lrange $open 0 4] {
    lassign $span low high
    puts "  Metal5 not wholly obstructed from y [expr {$low / 1000.0}] to [expr {$high / 1000.0}] um"
  }
  if {[llength $open] > 0} {
    miss "Metal5 left open between reserved tracks in [llength $open] places"
  }
}

# ============================================================================
# Other layers and pins
# ============================================================================

namespace eval abstract_check {
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set whole 0
    foreach shape $shapes {
      lassign $shape section name shape_layer xlo ylo xhi yhi
      if {$section eq "OBS" && $shape_layer eq $layer && $xlo <= 0 && $ylo <= 0 && $xhi >= $width && $yhi >= $height} {
        set whole 1
      }
    }
    if {!$whole} {
      miss "$layer not obstructed over the whole outline"
    }
  }

  set supply_count 0
  dict for {name use} $uses {
    set pin_layers [lsort -unique [lmap shape $shapes {
      if {[lindex $shape 0] ne "PIN" || [lindex $shape 1] ne $name} continue
      lindex $shape 2
    }]]
    if {[llength $pin_layers] == 0} {
      miss "pin $name has no shape"
    } elseif {$use in {POWER GROUND}} {
      incr supply_count
      if {$pin_layers ne "TopMetal1"} {
        miss "supply pin $name on [join $pin_layers {, }], not on TopMetal1 alone"
      }
    }
  }
  if {$supply_count < 2} {
    miss "$supply_count supply pins, where a power and a ground pin are wanted"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $abstract_check::failures] > 0} {
  abstract_check::stop [join $abstract_check::failures ", "]
}
puts "abstract_check: PASS"
