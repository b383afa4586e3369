# ============================================================================
# route.tcl
# Top trunk routes and detailed routing on the global route
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/global_route.odb
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]
source $::env(RULES_DIR)/trunk.tcl
source $flow_dir/psd_top/trunk_pins.tcl

# ----------------------------------------------------------------------------
# Trunk routes
# ----------------------------------------------------------------------------

# The detailed router follows the lifted guides only loosely, and run R10
# left 66 trunk segments on Metal2 and Metal3 around the root gates, the
# trunk buffers and the partition pins. The trunks are therefore routed
# first and alone, with the other nets held aside as special nets without
# guides, and with Metal2 and Metal3 obstructed everywhere but in a window
# for the stack at each cell pin and for the stub at each partition pin.
# No pin access may run in this session before, or the router keeps the
# design that it read without the obstructions.
proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The die without the windows, as obstructions column by column
proc obstruct_outside {layer windows} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set xs [list [$die xMin] [$die xMax]]
  foreach window $windows {
    lassign $window xlo ylo xhi yhi
    lappend xs [expr {max([$die xMin], min([$die xMax], $xlo))}] [expr {max([$die xMin], min([$die xMax], $xhi))}]
  }
  set xs [lsort -integer -unique $xs]
  set made {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set open {}
    foreach window $windows {
      lassign $window xlo ylo xhi yhi
      if {$xlo <= $left && $xhi >= $right} {
        lappend open [list [expr {max($ylo, [$die yMin])}] [expr {min($yhi, [$die yMax])}]]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $open] {
      lassign $span low high
      if {$low > $y} {
        lappend made [odb::dbObstruction_create $block $layer $left $y $right $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
      lappend made [odb::dbObstruction_create $block $layer $left $y $right [$die yMax]]
    }
  }
  return $made
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $trunk_nets} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  lappend held [list $net $guides]
  $net clearGuides
  $net setSpecial
}

# A window on Metal2 runs one track wide and on Metal3 one track tall. Each
# reaches 0.80 um from the stack, enough for the landing's patch for minimum
# area (0.78 um with the kit's spacing to the window's edge) but short of a
# Via3 one track over (0.835 um). At 0.93 um the router stepped over on
# Metal3 at 20 of the 51 stacks (run R12). A partition pin's
# stub ends on the first Metal3 track past the edge on which the stack's
# Metal4 landing, 0.145 um either side of its track, keeps the trunk spacing
# from the partition's Metal4 obstruction. On the track next to the edge it
# stood 0.275 um off, one violation at each partition's clk_core (run R10).
# A partition's two clock pins stand four Metal2 places apart, so both
# stubs end on that track, and each Metal3 window opens away from the other
# pin.
set pad  [um_to_dbu 0.32]
set run  [um_to_dbu 0.80]
set row  [um_to_dbu $::rules_track_y_pitch]
set stub_track [expr {int(ceil(([dict get $::rules_trunk_spacing Metal4] + 0.145) / $::rules_track_y_pitch))}]
set metal2_windows {}
set metal3_windows {}

set partition_pins [dict create]
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      dict lappend partition_pins $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    } else {
      # A diode that antenna repair added after the trunk cells were cleared
      # may sit under a strap, and its stack then shows in the track report
      set points [stack_points $iterm 0]
      if {[llength $points] == 0} {
        puts "trunk routes: no stack point clear of the straps on [$inst getName]/[[$iterm getMTerm] getName]"
        set points [stack_points $iterm 0 0]
      }
      lassign [lindex $points 0] x y
      lappend metal2_windows [list [expr {$x - $pad}] [expr {$y - $run}] [expr {$x + $pad}] [expr {$y + $run}]]
      lappend metal3_windows [list [expr {$x - $run}] [expr {$y - $pad}] [expr {$x + $run}] [expr {$y + $pad}]]
    }
  }
}
set inner [um_to_dbu 0.36]
dict for {inst pins} $partition_pins {
  set edge [[$inst getBBox] yMax]
  lassign [lsort -integer -index 0 $pins] west east
  if {[lindex $east 0] - [lindex $west 0] < 2 * $run} {
    error "clock pins of [$inst getName] stand too close for both stubs on one Metal3 track"
  }
  foreach pin [list $west $east] left [list $run $inner] right [list $inner $run] {
    lassign $pin x bottom
    set y [expr {$edge + $stub_track * $row}]
    lappend metal2_windows [list [expr {$x - $pad}] $bottom [expr {$x + $pad}] [expr {$y + $run}]]
    lappend metal3_windows [list [expr {$x - $left}] [expr {$y - $pad}] [expr {$x + $right}] [expr {$y + $pad}]]
  }
}
set tech [ord::get_db_tech]
set obstructions [concat [obstruct_outside [$tech findLayer Metal2] $metal2_windows] \
  [obstruct_outside [$tech findLayer Metal3] $metal3_windows]]
puts "trunk routes: [llength $metal2_windows] pin windows, [llength $obstructions] obstructions"

detailed_route -output_drc $build_dir/route_trunk_drc.rpt -droute_end_iter 12 -verbose 1
set trunk_violations [detailed_route_num_drvs]
puts "trunk routes: $trunk_violations violations"

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $held {
  lassign $entry net guides
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via xlo ylo xhi yhi congested
    set box [odb::Rect]
    $box init $xlo $ylo $xhi $yhi
    odb::dbGuide_create $net $layer $via $box $congested
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router keeps the design that it read for the trunks, with the other
# nets special, so the rest is routed in a session of its own
write_db $build_dir/trunks.odb
set file [open $build_dir/trunk_violations.txt w]
puts $file $trunk_violations
close $file
exec openroad -no_init -exit -threads $::env(NUM_CORES) $flow_dir/psd_top/route_detail.tcl >@ stdout 2>@ stderr
