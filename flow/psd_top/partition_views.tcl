# ============================================================================
# partition_views.tcl
# Timing views of the fit partition
# ============================================================================

# FIT_VIEWS picks the routed partition's views (final) or, until they
# exist, those written from its placed database (placed). Every corner needs
# a view of the partition, or the design does not link. A placed corner
# without a view of its own takes the slow one, with a message, which
# overstates the partition's delays there and so its hold margins.
set fit_views $::env(FIT_VIEWS)
set fit_view_name [dict get {placed psd_fit_placed final psd_fit} $fit_views]

# Clock pin capacitances of a Liberty text, as a dict
proc clock_pin_loads {text} {
  set loads [dict create]
  foreach {match pin load} [regexp -all -inline \
      {pin\("([^"]+)"\) \x7b\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $text] {
    dict set loads $pin $load
  }
  return $loads
}

# A placed view is written with ideal clocks, so its clock pins carry the
# whole unbuffered clock net, 4.9 pF on clk_fit, behind which the trunk
# branch arrived 5.4 ns after clk_core. Until the partition's tree exists,
# each clock pin takes the load that the routed view of the same corner
# gives it, in a copy of the placed view in the build folder.
proc placed_view {corner view} {
  set routed $::env(FIT_DIR)/psd_fit_$corner.lib
  if {![file readable $routed]} {
    puts "partition view $routed missing, the placed view's clock pins keep their unbuffered loads"
    return $view
  }
  set file [open $routed]
  set loads [clock_pin_loads [read $file]]
  close $file
  set file [open $view]
  set text [read $file]
  close $file
  dict for {pin load} [clock_pin_loads $text] {
    if {![dict exists $loads $pin]} {
      error "clock pin $pin of the placed view is not in $routed"
    }
    set start [string first "capacitance : $load;" $text [string first "pin(\"$pin\")" $text]]
    set end   [expr {$start + [string length "capacitance : $load"] - 1}]
    set text  [string replace $text $start $end "capacitance : [dict get $loads $pin]"]
    puts "partition view: $pin load at the $corner corner $load pF placed, [dict get $loads $pin] pF routed"
  }
  set copy $::env(BUILD_DIR)/psd_fit_placed_$corner.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

foreach corner {slow fast} {
  set view $::env(FIT_DIR)/${fit_view_name}_$corner.lib
  if {![file readable $view]} {
    if {$fit_views eq "final" || $corner eq "slow"} {
      error "partition view $view missing"
    }
    puts "partition view $view missing, the slow view stands in at the $corner corner"
    set view $::env(FIT_DIR)/${fit_view_name}_slow.lib
  }
  if {$fit_views eq "placed"} {
    set view [placed_view $corner $view]
  }
  read_liberty -corner $corner $view
}

# ----------------------------------------------------------------------------
# Clock latency behind the partition pins
# ----------------------------------------------------------------------------

# Latest rising clock arrival at a pin, from report_arrival
proc pin_arrival {name scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 4 $name
  set text [utl::redirectStringEnd]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text match latest]} {
    error "no rising clock arrival at $name"
  }
  return $latest
}

# A routed partition's view gives the nominal range of its registers' clock
# latency behind each clock pin as min_ and max_clock_tree_path. The placed
# view is written with ideal clocks, so its arcs start at the pins and its
# latency counts as zero.
proc view_latency {corner pin} {
  if {$::fit_views ne "final"} {
    return {0.0 0.0}
  }
  set file [open $::env(FIT_DIR)/psd_fit_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end   [string first "pin(" $text [expr {$start + 1}]]
  set range {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {$start < 0 || ![regexp $pattern [string range $text $start $end] match latency]} {
      error "no $type for $pin in the $corner view"
    }
    lappend range $latency
  }
  return $range
}

# Earliest and latest partition register behind every partition clock pin,
# the trunk plus the partition's own tree
proc partition_ranges {scene} {
  set ranges [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "psd_fit"} continue
    set partition [$inst getName]
    foreach pin {clk_core clk_fit} {
      set arrival [pin_arrival $partition/$pin $scene]
      lappend ranges [lmap latency [view_latency $scene $pin] {expr {$arrival + $latency}}]
    }
  }
  return $ranges
}

proc middle {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}
