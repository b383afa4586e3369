# ============================================================================
# zero_wire.tcl
# Fit partition netlist timing at the slow corner without wires
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]]]]
set build_dir $::env(BUILD_DIR)
set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set report    [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/zero_wire.rpt"}]

set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
source $flow_dir/libraries.tcl
read_verilog $netlist
link_design psd_fit
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Zero wire
# ----------------------------------------------------------------------------

# No parasitics and no wire load model are loaded, so every net carries its
# pin loads alone. Uncertainty and derates belong to the share of the period
# that is left for wires, so both are taken out here.
set clocks {clk_core clk_fit}
foreach from $clocks {
  foreach to $clocks {
    set_clock_uncertainty -setup 0.0 -from $from -to $to
  }
}
set_clock_uncertainty -setup 0.0 [all_clocks]
unset_timing_derate

# The reset net is left to the flow's buffer tree, so its paths are out
set_false_path -through [get_pins u_reset/rst_n]

set period 7.5
set budget 4.5

# ----------------------------------------------------------------------------
# Path classes and units
# ----------------------------------------------------------------------------

proc is_macro_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [string match "RM_IHPSG13_*" [get_property $cell ref_name]]
}

proc path_class {start end} {
  if {[get_property $start is_port]} {
    return "input port"
  }
  if {[get_property $end is_port]} {
    return "output port"
  }
  if {[is_macro_pin $start]} {
    return "SRAM read"
  }
  if {[is_macro_pin $end]} {
    return "SRAM input"
  }
  return "register"
}

# Engine paths by the unit of their endpoint, the rest by partition unit.
# The name is a pin, so its last two parts are the cell and the pin.
proc path_unit {name} {
  set parts [lrange [split $name /] 0 end-2]
  if {[llength $parts] == 0} {
    return "psd_fit"
  }
  if {[lindex $parts 0] ne "u_engine"} {
    return [lindex $parts 0]
  }
  if {[llength $parts] == 1} {
    return "u_engine"
  }
  return "u_engine/[lindex $parts 1]"
}

proc path_cells {path_end} {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  return [expr {$cells - 1}]
}

# ----------------------------------------------------------------------------
# Worst path of every endpoint
# ----------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $path_ends] == 0} {
  puts "ZERO WIRE FAIL: no timing paths"
  exit 1
}

array set worst {}
array set over {}
array set count {}
set astray {}
foreach path_end $path_ends {
  set start [get_property [get_property $path_end startpoint] full_name]
  set end   [get_property [get_property $path_end endpoint] full_name]
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set class [path_class $start_pin $end_pin]
  set unit  [path_unit [expr {$class eq "SRAM read" || $class eq "output port" ? $start : $end}]]
  set slack [get_property $path_end slack]
  set delay [expr {$period - $slack}]
  set key "$class|$unit"
  if {![info exists count($key)]} {
    set count($key) 0
    set over($key) 0
  }
  incr count($key)
  if {$class eq "register" || $class eq "SRAM input"} {
    if {$delay > $budget} {
      incr over($key)
    }
  } elseif {$slack < 0.0} {
    incr over($key)
  }

  # A read must end at the wrapper's data register beside the macro
  if {$class eq "SRAM read" && ![regexp {/rdata\[[0-9]+\]} $end]} {
    lappend astray $end
  }
  if {![info exists worst($key)]} {
    set worst($key) [list $slack $delay $start $end [path_cells $path_end] $path_end]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Register and SRAM input paths are held to the budget, with setup. SRAM
# reads and ports are held to their period and budgets, so their slack is
# the figure.
set engine_over 0
set sram_short 0
set lines {}
lappend lines [format "%-12s %-26s %9s %8s %8s %6s %6s  %s" \
  class unit endpoints over delay slack cells "worst path"]
foreach key [lsort [array names worst]] {
  lassign [split $key |] class unit
  lassign $worst($key) slack delay start end cells
  lappend lines [format "%-12s %-26s %9d %8d %8.3f %8.3f %6d  %s -> %s" \
    $class $unit $count($key) $over($key) $delay $slack $cells $start $end]
  if {[string match "u_engine*" $unit] && ($class eq "register" || $class eq "SRAM input")} {
    incr engine_over $over($key)
  }
  if {$class eq "SRAM read" && $over($key) > 0} {
    incr sram_short $over($key)
  }
}
foreach end $astray {
  lappend lines "SRAM read ending away from the wrapper register: $end"
  incr sram_short
}

set handle [open $report w]
puts $handle "Zero-wire timing of [file tail $netlist] at the slow corner, budget $budget ns"
puts $handle ""
foreach line $lines {
  puts $handle $line
}
close $handle
foreach line $lines {
  puts $line
}

report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 \
  -through [get_pins -hierarchical u_engine/*] >> $report

puts ""
puts "engine register paths over $budget ns: $engine_over"
puts "SRAM reads short of the wrapper register or the period: $sram_short"
if {$engine_over == 0 && $sram_short == 0} {
  puts "ZERO WIRE PASS"
} else {
  puts "ZERO WIRE FAIL"
  exit 1
}
