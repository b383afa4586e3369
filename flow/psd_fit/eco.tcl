# ============================================================================
# eco.tcl
# Fit partition timing and electrical ECO on the routed database: sizing
# in place, new cells legalized among the others, and the touched nets
# routed again beside the kept wires
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/route.odb
set block [ord::get_db_block]
source $flow_dir/psd_fit/eco_common.tcl

close [open $report w]
read_extraction $build_dir/route.odb eco_before
report_eco "before"

# ----------------------------------------------------------------------------
# Netlist before the edits
# ----------------------------------------------------------------------------

# Each instance's master and place, and each net's pins, so that only the
# nets that the edits touch are routed again
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Electrical limits with a tenth of each limit in hand, then the
# clock limits, setup by sizing and buffering, and hold at the capturing
# pins, all on the extracted wires.
source $flow_dir/psd_fit/route_settings.tcl
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
split_clock_fanout 8
size_clock_buffers $clock_slew none
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 0.03 -setup_margin 0.02 -verbose
repair_hold_at_capture 0.03 0.02 none
report_eco "sized"

# ----------------------------------------------------------------------------
# Sizing in place
# ----------------------------------------------------------------------------

# A resized cell keeps its place where its new width fits in the free
# sites beside it, growing right, left or both ways, and otherwise goes
# back to its old size. Legalizing every resized cell moved some of them
# far from their nets, and routing the touched nets beside the kept wires
# then ended its first pass with 73,580 violations (run R13, ECO); routing
# the whole database again after a free legalization left 227 overflowing
# tracks at the engine's east corner and stalled at 581 violations after
# nine passes (run R13e).
# Each master's padding in sites, as the rule script gives it to the placer
set padding [dict create]
foreach line [split [read [set handle [open $::env(RULES_DIR)/padding.tcl]]] \n] {
  if {[regexp {^set_placement_padding -masters (\S+)\s+-left (\d+) -right (\d+)} $line -> master left right]} {
    dict set padding $master [list $left $right]
  }
}
close $handle
proc padded {master xlo xhi} {
  set pad [expr {[dict exists $::padding $master] ? [dict get $::padding $master] : {0 0}}]
  return [list [expr {$xlo - [lindex $pad 0] * $::site_width}] [expr {$xhi + [lindex $pad 1] * $::site_width}]]
}

# A span of a row is free when neither it nor its padding meets another
# cell's span with padding, nor a macro or blockage
proc span_free {row fixed master xlo ylo xhi yhi self} {
  lassign [padded $master $xlo $xhi] plo phi
  dict for {name span} $row {
    if {$name eq $self} continue
    lassign $span blo bhi other
    lassign [padded $other $blo $bhi] oblo obhi
    if {$plo < $obhi && $phi > $oblo} {
      return 0
    }
  }
  foreach box $fixed {
    lassign $box flo fylo fhi fyhi
    if {$xlo < $fhi && $xhi > $flo && $ylo < $fyhi && $yhi > $fylo} {
      return 0
    }
  }
  return 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set fixed [list]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Every cell's span in its row, a resized cell's at its old width
set rows [dict create]
set resized [list]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    lappend resized $inst
    set master [dict get $masters $name]
  }
  dict set rows [$box yMin] $name [list [$box xMin] [expr {[$box xMin] + [$master getWidth]}] [$master getName]]
}
set kept 0
set reverted 0
foreach inst $resized {
  set name   [$inst getName]
  set old    [dict get $masters $name]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width  [$master getWidth]
  set grow   [expr {$width - [$old getWidth]}]
  set half   [expr {($grow / 2 / $site_width) * $site_width}]
  set yhi    [expr {$y + [$master getHeight]}]
  set placed 0
  foreach cx [list $x [expr {$x - $grow}] [expr {$x - $half}]] {
    if {$cx < [$core xMin] || $cx + $width > [$core xMax]} continue
    if {[span_free [dict get $rows $y] $fixed [$master getName] $cx $y [expr {$cx + $width}] $yhi $name]} {
      $inst setLocation $cx $y
      dict set rows $y $name [list $cx [expr {$cx + $width}] [$master getName]]
      set placed 1
      break
    }
  }
  if {$placed} {
    incr kept
  } else {
    $inst swapMaster $old
    incr reverted
  }
}
puts "eco: $kept resized cells fit in place, $reverted went back to their old size"
report_eco "in place"

# The cells of the netlist before the edits are locked while the new ones
# are legalized beside them
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed, moved or sit on a resized cell
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: [expr {[llength [$block getInsts]] - $locked}] new cells, $touched nets to route"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
write_db $build_dir/eco_place.odb

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set violations [route_in_detail eco]
puts "eco detailed route: $violations violations"

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

report_design_area
write_db $build_dir/eco.odb
read_extraction $build_dir/eco.odb eco_after
report_eco "after"
if {$violations > 0} {
  error "eco route ended with $violations violations, see $build_dir/eco_drc.rpt"
}
