# ============================================================================
# clock_pin_limits.tcl
# Register and SRAM clock pins against their Liberty limits
# ============================================================================

# Every clock pin of a register, a clock gate or an SRAM must stay within
# the maximum transition of its Liberty pin at each corner: 0.5952 ns at
# slow and 0.38 ns at fast for the readout FIFO SRAM's A_CLK and B_CLK. The
# repairs aim the clock pins at a tighter target, given as target (ns) and
# set on the clock paths; the check sets it aside while it reads the
# limits, then sets it again. Returns the pins over their limit, each as
# {pin limit slew} at its worst corner, and lists them. A line of the
# report that it cannot read is an error.
proc clock_pins_over_limit {target} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  if {[dict size $clock_pins] == 0} {
    error "clock pin limits: the design has no register clock pin"
  }
  set_max_transition 100 -clock_path [all_clocks]
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 4
  set text [utl::redirectStringEnd]
  set_max_transition $target -clock_path [all_clocks]
  set over [list]
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
      error "clock pin limits: unread line of report_check_types: $line"
    }
    if {[dict exists $clock_pins $pin]} {
      lappend over [list $pin $limit $slew]
    }
  }
  puts "clock pin limits: [llength $over] of [dict size $clock_pins] clock pins over their Liberty maximum transition"
  foreach item $over {
    lassign $item pin limit slew
    puts [format "  %s: %.4f ns against %.4f ns" $pin $slew $limit]
  }
  return $over
}
