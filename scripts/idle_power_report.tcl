# ============================================================================
# idle_power_report.tcl
# Standard-cell power of one simulated activity window
# ============================================================================

# Run by scripts/idle_power.tcl in sta, with POWER_TOP_NETLIST,
# POWER_FIT_NETLIST, POWER_TOP_SPEF, POWER_FIT_SPEF, POWER_SAIF, POWER_SCOPE,
# POWER_WINDOW_PS and POWER_RESULT. It writes the power groups, in watts, to
# POWER_RESULT.

proc fail {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

foreach name {PDK_ROOT FLOW_HOME SIGNOFF_SDC_TCL POWER_TOP_NETLIST POWER_FIT_NETLIST POWER_TOP_SPEF POWER_FIT_SPEF
              POWER_SAIF POWER_SCOPE POWER_WINDOW_PS POWER_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Annotation bars. Every pin must carry simulated activity, or OpenSTA falls
# back to its default toggle rate and propagation, so the figure would be a
# guess. A few percent are allowed for pins that the simulator keeps no trace
# of. Clock gates decide the idle figure, so none of them may miss.
set pin_bar  0.95
set gate_bar 1.00

# ============================================================================
# Design at the typical corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty [need_file $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach sram {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
} {
  read_liberty [need_file $sram_dir/lib/${sram}_typ_1p20V_25C.lib]
}

set top_netlist [need_file $::env(POWER_TOP_NETLIST)]
set fit_netlist [need_file $::env(POWER_FIT_NETLIST)]
foreach netlist [list $top_netlist $fit_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
}
if {[catch {link_design psd_top} message]} {
  fail "cannot link psd_top: $message"
}

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "psd_fit"} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] == 0} {
  fail "$top_netlist instantiates no psd_fit"
}

# Parasitics of each level, the partition's once for each instance
read_spef [need_file $::env(POWER_TOP_SPEF)]
foreach partition $partitions {
  read_spef -path $partition [need_file $::env(POWER_FIT_SPEF)]
}

set ::clock_tree_built 1
read_sdc [need_file constraints/psd_top_func.sdc]
set_propagated_clock [all_clocks]

# ============================================================================
# Activity
# ============================================================================

# OpenSTA's SAIF reader takes no instance name with a slash in it, and every
# flattened cell has one, so the file is read here and each pin is set. The
# simulator counts toggles and high time from the window start but writes its
# duration from time zero, so the window comes in POWER_WINDOW_PS.
set window_ps $::env(POWER_WINDOW_PS)
set saif [need_file $::env(POWER_SAIF)]
set scope [split $::env(POWER_SCOPE) /]
set depth [llength $scope]

set handle [open $saif r]
set lines [split [read $handle] \n]
close $handle
set path {}
set blocks {}
set prefix ""
set inside 0
set activity [dict create]
foreach line $lines {
  set line [string trim $line]
  if {[string match "(INSTANCE *" $line]} {
    lappend path [string map {\\ {}} [string range $line 10 end]]
    lappend blocks instance
  } elseif {$line eq "(NET"} {
    lappend blocks net
    continue
  } elseif {$line eq ")"} {
    if {[lindex $blocks end] eq "instance"} {
      set path [lrange $path 0 end-1]
    }
    set blocks [lrange $blocks 0 end-1]
  } else {
    set fields [scan $line "(%s (T0 %ld) (T1 %ld) (TZ %ld) (TX %ld) (TB %ld) (TC %ld))" name low high z x b toggles]
    if {$inside && $fields == 7} {
      dict set activity $prefix[string map {\\ {}} $name] [list $toggles $high]
    }
    continue
  }

  # Names below the scope carry the instance path from it
  set inside [expr {[llength $path] >= $depth && [lrange $path 0 [expr {$depth - 1}]] eq $scope}]
  set prefix [join [lrange $path $depth end] /]
  if {$prefix ne ""} {
    append prefix /
  }
}
unset lines
if {[dict size $activity] == 0} {
  fail "$saif holds no nets under $::env(POWER_SCOPE)"
}

# Leaf pins, matched by name with the escapes removed
set annotated 0
set total 0
set gates 0
set gates_annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"} {
    continue
  }
  incr total
  set name [string map {\\ {}} [get_full_name $pin]]
  set gate_output [expr {[get_property $pin lib_pin_name] eq "GCLK"}]
  if {$gate_output} {
    incr gates
  }
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] toggles high
    set_power_activity -pins $pin -density [expr {$toggles * 1000.0 / $window_ps}] \
      -duty [expr {min(1.0, double($high) / $window_ps)}]
    incr annotated
    if {$gate_output} {
      incr gates_annotated
    }
  } elseif {[llength $missing] < 10} {
    lappend missing $name
  }
}

# Clock ports keep their clock's activity, and output ports take their
# driver's, so only data inputs are set and counted
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  incr total
  set name [string map {\\ {}} [get_full_name $port]]
  if {![dict exists $activity $name]} {
    if {[llength $missing] < 10} {
      lappend missing $name
    }
    continue
  }
  lassign [dict get $activity $name] toggles high
  set_power_activity -input_ports $port -density [expr {$toggles * 1000.0 / $window_ps}] \
    -duty [expr {min(1.0, double($high) / $window_ps)}]
  incr annotated
}

set pin_share  [expr {double($annotated) / max(1, $total)}]
set gate_share [expr {$gates == 0 ? 0.0 : double($gates_annotated) / $gates}]
puts [format "idle_power: %d of %d cell pins and input ports annotated from the netlist simulation\
  (%.2f%%, at least %.0f%%)" $annotated $total [expr {100.0 * $pin_share}] [expr {100.0 * $pin_bar}]]
puts [format "idle_power: %d of %d clock gate outputs annotated (at least %.0f%%)" \
  $gates_annotated $gates [expr {100.0 * $gate_bar}]]
foreach name $missing {
  puts "idle_power: no activity for $name"
}
report_activity_annotation
if {$pin_share < $pin_bar || $gate_share < $gate_bar} {
  fail "too few pins annotated from $saif"
}

# ============================================================================
# Power
# ============================================================================

set report $::env(POWER_RESULT).rpt
report_power -digits 6 > $report
set handle [open $report r]
set text [read $handle]
close $handle
puts $text

# Group, internal, switching, leakage, total, in watts
set result ""
set number {[-+]?[0-9.]+(?:e[-+]?[0-9]+)?}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {[regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $text -> internal switching leakage total]} {
    append result "$group $internal $switching $leakage $total\n"
  } elseif {$group ni {Macro Pad}} {
    fail "no $group line in the power report ($report)"
  }
}
set handle [open $::env(POWER_RESULT) w]
puts -nonewline $handle $result
close $handle

# ============================================================================
# Breakdown
# ============================================================================

# With POWER_BREAKDOWN set, every leaf cell's power is summed by level, unit,
# class and clock, and written to that file. The four partitions are summed
# into one psd_fit level. Clock tree cells carry the name of the net that they
# drive, so a tree below a local gate goes to that gate's unit and a tree
# below a clock pin or root gate gets a row of its own.
if {![info exists ::env(POWER_BREAKDOWN)] || $::env(POWER_BREAKDOWN) eq ""} {
  exit 0
}

set scene [sta::cmd_scene]
set sums [dict create]
set counts [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $cell]]
  set reference [get_property $cell ref_name]
  set level psd_top
  if {[regexp {^(u_fit[0-9]+)/(.*)$} $name -> partition local]} {
    set level psd_fit
    set name $local
  }

  set clock_pin ""
  if {[string match RM_* $reference]} {
    set class memory
  } elseif {[get_property $cell is_clock_gate]} {
    set class gate
    set clock_pin CLK
  } elseif {[regexp {^sg13g2_(s?df|dl)} $reference]} {
    set class register
    set clock_pin CLK
  } elseif {[regexp {^sg13g2_(buf|inv|dly)} $reference] && [regexp {^(clkbuf|clkload|delaybuf|clock_)} $name]} {
    set class tree
    set clock_pin A
  } else {
    set class logic
  }

  set domain -
  if {$clock_pin ne ""} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $clock_pin} {
        set clocks [lsort -unique [get_name [get_property $pin clocks]]]
        if {[llength $clocks] > 0} {
          set domain [join $clocks +]
        }
      }
    }
  }

  set parts [split $name /]
  if {$class eq "tree"} {
    if {[regexp {(u_[a-z_]+/.*)$} $name -> net]} {
      set parts [split $net /]
    } elseif {[regexp {(clk_[a-z]+)} $name -> net]} {
      set parts [list "tree of $net"]
    } else {
      set parts [list "trunk"]
    }
  }
  if {[llength $parts] == 1 && $class eq "tree"} {
    set unit [lindex $parts 0]
  } elseif {[llength $parts] == 1} {
    set unit "flow cells"
  } elseif {[lindex $parts 0] eq "u_engine" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] /]
  } else {
    set unit [lindex $parts 0]
  }

  set total [lindex [sta::instance_power $cell $scene] 3]
  set key [list $level $unit $class $domain]
  dict incr counts $key
  if {[dict exists $sums $key]} {
    dict set sums $key [expr {[dict get $sums $key] + $total}]
  } else {
    dict set sums $key $total
  }
}

set handle [open $::env(POWER_BREAKDOWN) w]
foreach key [lsort [dict keys $sums]] {
  puts $handle [list {*}$key [dict get $sums $key] [dict get $counts $key]]
}
close $handle
puts "idle_power: breakdown of [dict size $sums] groups written to $::env(POWER_BREAKDOWN)"
