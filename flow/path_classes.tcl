# ============================================================================
# path_classes.tcl
# Fit partition timing paths by class and unit, for zero_wire.tcl and
# psd_fit/placed_classes.tcl
# ============================================================================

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

# Table of the worst path of every endpoint, by class and unit. Register
# and SRAM input paths count as over when their delay passes the budget,
# the rest when their slack is negative. Returns the table's lines, the
# engine's register and SRAM input paths over, and the SRAM reads that are
# short or do not end at the wrapper's data register beside the macro.
proc class_table {path_ends period budget} {
  array set worst {}
  array set over {}
  array set count {}
  set astray {}
  foreach path_end $path_ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin   [get_property $path_end endpoint]
    set start [get_property $start_pin full_name]
    set end   [get_property $end_pin full_name]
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
    if {$class eq "SRAM read" && ![regexp {/rdata\[[0-9]+\]} $end]} {
      lappend astray $end
    }
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
      set worst($key) [list $slack $delay $start $end [path_cells $path_end]]
    }
  }

  set engine_over 0
  set sram_short 0
  set lines {}
  lappend lines [format "%-12s %-26s %9s %8s %8s %8s %6s  %s" \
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
  return [list $lines $engine_over $sram_short]
}
