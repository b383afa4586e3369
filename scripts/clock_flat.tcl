# ============================================================================
# clock_flat.tcl
# Flat clock insertion, skew and timing across both levels
# ============================================================================

# Run from the repository root, once for each mode (CLOCK_MODE func or shift):
#   sta -no_init -exit scripts/clock_flat.tcl
#       reads build/flow/psd_top/final.v and build/flow/psd_fit/final.v, linked
#       as psd_top, with final_CORNER.spef of each level (CLOCK_TOP_DIR and
#       CLOCK_FIT_DIR move them)
#   CLOCK_DB=build/flow/psd_fit/final.odb openroad -no_init -exit scripts/clock_flat.tcl
#       one level from its database, with parasitics from CLOCK_SPEF_SLOW,
#       CLOCK_SPEF_TYP and CLOCK_SPEF_FAST or else estimated from the placement
# CLOCK_REPORT names a file for the worst setup and hold paths.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clock_flat: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# ============================================================================
# Limits
# ============================================================================

# The specification's insertion and skew limits for clk_core and their split
# across the levels (specification, section 6.4). The window holds every
# register and SRAM clock of one partition, and the pin limit holds the eight
# partition clock pins, and so also the two pins of each partition. A
# partition alone is held to its share of the insertion delay instead.
set latency_limit       5.1
set skew_limit          0.7
set window_limit        0.30
set pin_limit           0.10
set partition_latency   3.9

# ============================================================================
# Libraries
# ============================================================================

foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
# One corner a session. With several corners in one session, read_spef
# -corner -path annotated only the first partition's copy, and the others
# were timed on pin capacitance alone. A run without CLOCK_CORNER runs this
# script once for each corner, in a session of its own, and fails if any of
# them fails.
set all_corners {slow typ fast}
set only_corner [setting CLOCK_CORNER ""]
if {$only_corner eq ""} {
  set mode [setting CLOCK_MODE func]
  set failed {}
  foreach corner $all_corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  unset ::env(CLOCK_CORNER)
  if {[llength $failed] > 0} {
    fail "mode $mode, corners [join $failed {, }] failed"
  }
  puts "clock_flat: PASS, mode $mode, at every corner"
  exit 0
}
if {$only_corner ni $all_corners} {
  fail "CLOCK_CORNER $only_corner is none of $all_corners"
}
set corners [list $only_corner]
set cell_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set sram_views {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [need_file $platform_dir/lib/[dict get $cell_views $corner].lib]
  foreach sram $srams {
    read_liberty -corner $corner [need_file $sram_dir/lib/${sram}_[dict get $sram_views $corner].lib]
  }
}

# ============================================================================
# Design
# ============================================================================

set mode     [setting CLOCK_MODE func]
set database [setting CLOCK_DB ""]
set partitions {}
set fit_netlist ""

if {$database ne ""} {
  if {[info commands ord::get_db] eq ""} {
    fail "a database needs openroad"
  }
  read_db [need_file $database]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$database holds no design"
  }
  set top [$block getName]
  set source $database
} else {
  set top_dir [setting CLOCK_TOP_DIR build/flow/psd_top]
  set fit_dir [setting CLOCK_FIT_DIR build/flow/psd_fit]
  set top psd_top

  # OpenROAD links a hierarchy flat and loses the partitions' pins, which the
  # top's SPEF names, so the netlists are read in OpenSTA
  if {[info commands ord::get_db] ne ""} {
    fail "run the flat top in sta, not in openroad"
  }
  set top_netlist [need_file $top_dir/final.v]
  set fit_netlist [need_file $fit_dir/final.v]
  foreach netlist [list $top_netlist $fit_netlist] {
    if {[catch {read_verilog $netlist} message]} {
      fail "cannot read $netlist: $message"
    }
  }
  if {[catch {link_design $top} message]} {
    fail "cannot link $top: $message"
  }

  # Partition instances, from the top's netlist
  set handle [open $top_netlist r]
  set partitions [lsort -unique [regexp -all -inline -line {^\s*psd_fit\s+(\S+)\s*\(} [read $handle]]]
  close $handle
  set partitions [lsearch -all -inline -not -regexp $partitions {psd_fit}]
  if {[llength $partitions] == 0} {
    fail "$top_netlist instantiates no psd_fit"
  }
  set source "$top_netlist with $fit_netlist in [join $partitions {, }]"
}
if {$top ni {psd_top psd_fit}} {
  fail "design $top is neither psd_top nor psd_fit"
}
puts "clock_flat: $top, mode $mode, from $source"

# ============================================================================
# Constraints
# ============================================================================

# The SDC measures port budgets from the propagated clock's mean arrival
if {![info exists ::env(SIGNOFF_SDC_TCL)]} {
  set signoff [auto_execok signoff]
  if {$signoff eq ""} {
    fail "signoff is not installed, so the SDC's at_mean_arrival is missing"
  }
  set ::env(SIGNOFF_SDC_TCL) [file normalize [file dirname [exec realpath [lindex $signoff 0]]]/../sdc.tcl]
}
set sdc [need_file constraints/${top}_$mode.sdc]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

set estimated 0
foreach corner $corners {
  if {$database ne ""} {
    set spef [setting CLOCK_SPEF_[string toupper $corner] ""]
    if {$spef eq ""} {
      set estimated 1
      continue
    }
    read_spef [need_file $spef]
  } else {
    read_spef [need_file $top_dir/final_$corner.spef]
    foreach partition $partitions {
      read_spef -path $partition [need_file $fit_dir/final_$corner.spef]
    }
  }
}
# Every driver with a load must have its wires. Outputs that drive nothing
# (unused carries, 31 in each partition of R46) have none in the SPEF, and
# four partitions take them past any fixed count.
if {!$estimated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found } $text -> unannotated listed]} {
    fail "no parasitic annotation report"
  }
  set loaded {}
  foreach line [split $listed \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver] > 0} {
      set net [get_nets -quiet -of_objects $driver]
      set own {1 0}
    } elseif {[llength [get_ports -quiet $name]] > 0} {
      set net [get_nets -quiet $name]
      set own {0 1}
    } else {
      fail "no driver $name, which the annotation report lists"
    }
    if {[llength $net] == 0} {
      lappend loaded $name
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] > [lindex $own 0]
        || [llength [get_ports -quiet -of_objects $net]] > [lindex $own 1]} {
      lappend loaded $name
    }
  }
  puts "clock_flat: $only_corner $unannotated drivers without parasitics, [llength $loaded] of them with loads"
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] drivers with loads have no parasitics from the SPEF files, [join [lrange $loaded 0 4] {, }]"
  }
}
if {$estimated} {
  source [file join [file dirname [info script]] .. flow wire_rc.tcl]

  # The flow routes clock nets on Metal4 and Metal5
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  puts "clock_flat: parasitics estimated from the placement, so every figure is an estimate"
}

# ============================================================================
# Timing
# ============================================================================

set failures 0
set report [setting CLOCK_REPORT ""]
foreach corner $corners {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
  # A partition alone is timed by sign-off, so only the flat top is judged here
  set verdict ""
  if {$top eq "psd_top"} {
    set verdict [expr {$setup >= 0.0 && $hold >= 0.0 ? "ok" : "NEGATIVE"}]
    incr failures [expr {($setup < 0.0) + ($hold < 0.0)}]
  }
  puts [format "clock_flat: timing %-5s %-4s setup WNS %8.3f ns, hold WNS %8.3f ns %s" \
    $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}] $verdict]
  if {$report ne ""} {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3 >> $report
  }
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Insertion and skew are read without the SDC's 5% derates, as nominal
# arrivals of the rising edge
foreach side {-early -late} {
  set_timing_derate $side 1.0 -cell_delay
  set_timing_derate $side 1.0 -net_delay
}
sta::worst_slack_cmd max

# Latest rising arrival at a pin, for each corner and clock: {corner {clock seconds}}
proc arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner clock]} continue
      set time [$path arrival]
      if {![dict exists $found $corner $clock] || $time > [dict get $found $corner $clock]} {
        dict set found $corner $clock $time
      }
    }
    $paths finish
  }
  return $found
}

set core_clocks [expr {$top eq "psd_top" ? {clk_core} : {clk_core clk_fit}}]
set spread [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set sram [string match RM_IHPSG13_* [[[$pin instance] cell] name]]
  set name [sta::get_full_name $pin]
  set level [expr {[regexp {^(u_fit\d+)/} $name -> part] ? $part : $top}]
  dict for {corner clocks} [arrivals $pin] {
    foreach clock $core_clocks {
      if {![dict exists $clocks $clock]} continue
      set time [dict get $clocks $clock]

      # Window of each level, SRAMs included
      if {![dict exists $spread $corner $level]} {
        dict set spread $corner $level [list $time $name $time $name]
      }
      lassign [dict get $spread $corner $level] low low_pin high high_pin
      if {$time < $low} {
        lassign [list $time $name] low low_pin
      }
      if {$time > $high} {
        lassign [list $time $name] high high_pin
      }
      dict set spread $corner $level [list $low $low_pin $high $high_pin]

      # Insertion and skew, registers only
      if {$sram} continue
      if {![info exists latest($corner)] || $time > [lindex $latest($corner) 0]} {
        set latest($corner) [list $time $name]
      }
      if {![info exists earliest($corner)] || $time < [lindex $earliest($corner) 0]} {
        set earliest($corner) [list $time $name]
      }
      incr counted($corner)
    }
  }
}

set limit [expr {$top eq "psd_top" ? $latency_limit : $partition_latency}]
set limit_name [expr {$top eq "psd_top" ? "specification" : "partition share"}]
foreach corner $corners {
  if {![info exists counted($corner)] || $counted($corner) == 0} {
    puts "clock_flat: $corner: no register on [join $core_clocks /]"
    incr failures
    continue
  }
  lassign $latest($corner) late late_pin
  lassign $earliest($corner) early early_pin
  set latency [expr {$late * 1e9}]
  set latency_ok [expr {$latency <= $limit}]
  puts [format "clock_flat: %-4s %d registers on %s" $corner $counted($corner) [join $core_clocks /]]
  puts [format "clock_flat: %-4s insertion %6.3f ns (limit %.2f, %s) %s  at %s" $corner $latency $limit \
    $limit_name [expr {$latency_ok ? "ok" : "OVER"}] $late_pin]
  if {$mode eq "func" && !$latency_ok} {
    incr failures
  }

  # The flat skew needs both levels
  if {$top eq "psd_top"} {
    set skew [expr {($late - $early) * 1e9}]
    set skew_ok [expr {$skew <= $skew_limit}]
    puts [format "clock_flat: %-4s skew      %6.3f ns (limit %.2f) %s  earliest %.3f ns at %s" $corner $skew \
      $skew_limit [expr {$skew_ok ? "ok" : "OVER"}] [expr {$early * 1e9}] $early_pin]
    if {$mode eq "func" && !$skew_ok} {
      incr failures
    }
  }

  foreach level [lsort [dict keys [dict get $spread $corner]]] {
    lassign [dict get $spread $corner $level] low low_pin high high_pin
    set width [expr {($high - $low) * 1e9}]
    if {$level eq "psd_top"} {
      puts [format "clock_flat: %-4s level %-7s registers and SRAMs from %6.3f to %6.3f ns" $corner $level \
        [expr {$low * 1e9}] [expr {$high * 1e9}]]
      continue
    }
    set window_ok [expr {$width <= $window_limit}]
    puts [format "clock_flat: %-4s level %-7s registers and SRAMs from %6.3f to %6.3f ns, window %.3f ns (limit %.2f) %s" \
      $corner $level [expr {$low * 1e9}] [expr {$high * 1e9}] $width $window_limit [expr {$window_ok ? "ok" : "OVER"}]]
    if {!$window_ok} {
      puts [format "clock_flat: %-4s level %-7s earliest at %s, latest at %s" $corner $level $low_pin $high_pin]
    }
    if {$mode eq "func" && !$window_ok} {
      incr failures
    }
  }
}

# ============================================================================
# Partition clock pins
# ============================================================================

# A partition's clock pin is taken at the inputs that its own netlist
# connects to the port net, inside the flat design.
proc port_loads {netlist port} {
  set handle [open $netlist r]
  set text [read $handle]
  close $handle
  set loads {}
  foreach statement [regexp -all -inline {\n\s*\w+\s+\S+\s*\([^;]*;} $text] {
    if {![regexp {^\s*\w+\s+(\S+)} $statement -> inst]} continue
    foreach {match pin} [regexp -all -inline "\\.(\\w+)\\(\\s*$port\\s*\\)" $statement] {
      lappend loads [list [string trimleft $inst \\] $pin]
    }
  }
  return $loads
}

if {$top eq "psd_top"} {
  set core_loads [port_loads $fit_netlist clk_core]
  set fit_loads  [port_loads $fit_netlist clk_fit]
  if {[llength $core_loads] == 0 || [llength $fit_loads] == 0} {
    fail "$fit_netlist connects nothing to clk_core or clk_fit"
  }
  foreach partition $partitions {
    foreach corner $corners {
      foreach port {clk_core clk_fit} loads [list $core_loads $fit_loads] {
        set times {}
        foreach load $loads {
          lassign $load inst pin
          set found [get_pins -quiet "$partition/$inst/$pin"]
          if {[llength $found] == 0} {
            fail "no pin $partition/$inst/$pin in the flat design"
          }
          set clocks [dict get [arrivals [lindex $found 0]] $corner]
          if {[dict exists $clocks clk_core]} {
            lappend times [dict get $clocks clk_core]
          }
        }
        if {[llength $times] == 0} {
          fail "clk_core does not reach $partition/$port at $corner"
        }
        set pin_time($port) [tcl::mathfunc::max {*}$times]
        lappend pin_times($corner) [list $pin_time($port) $partition/$port]
      }
      set difference [expr {abs($pin_time(clk_fit) - $pin_time(clk_core)) * 1e9}]
      set ok [expr {$difference <= $pin_limit}]
      puts [format "clock_flat: %-4s %s clk_core pin %.3f ns, clk_fit pin %.3f ns, difference %.3f ns (limit %.2f) %s" \
        $corner $partition [expr {$pin_time(clk_core) * 1e9}] [expr {$pin_time(clk_fit) * 1e9}] \
        $difference $pin_limit [expr {$ok ? "ok" : "OVER"}]]
      if {$mode eq "func" && !$ok} {
        incr failures
      }
    }
  }

  # All eight pins together
  foreach corner $corners {
    set sorted [lsort -real -index 0 $pin_times($corner)]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set spread_ns [expr {($high - $low) * 1e9}]
    set ok [expr {$spread_ns <= $pin_limit}]
    puts [format "clock_flat: %-4s %d partition clock pins from %.3f ns (%s) to %.3f ns (%s), spread %.3f ns (limit %.2f) %s" \
      $corner [llength $sorted] [expr {$low * 1e9}] $low_pin [expr {$high * 1e9}] $high_pin $spread_ns $pin_limit \
      [expr {$ok ? "ok" : "OVER"}]]
    if {$mode eq "func" && !$ok} {
      incr failures
    }
  }
} else {
  puts "clock_flat: partition clock pins need the top, not measured at $top alone"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  fail "$failures figures over their limits in mode $mode"
}
puts "clock_flat: PASS, mode $mode[expr {$estimated ? ", estimated parasitics" : ""}]"
