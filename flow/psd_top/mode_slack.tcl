# ============================================================================
# mode_slack.tcl
# Top slack in the functional mode and with the test ports free
# ============================================================================

# The flow's constraints leave scan_en and scan_mode free, and time their
# wires to the partitions and the readout SRAM wrappers at the core period,
# which only shift needs, at 40 ns. The functional mode holds both at 0 by
# case analysis, as sign-off's functional mode does, and is the figure
# that the run records give for setup. Both figures are printed, and
# appended to REPORT when one is given.
proc report_mode_slack {{report ""}} {
  set test_ports [get_ports {scan_en scan_mode}]
  set lines {}
  foreach mode {functional free} {
    if {$mode eq "functional"} {
      set_case_analysis 0 $test_ports
    }
    foreach {kind flag} {setup -max hold -min} {
      set slack [sta::worst_slack_cmd [string range $flag 1 end]]
      set tns   [sta::total_negative_slack_cmd [string range $flag 1 end]]
      lappend lines [format "mode %-10s %-5s worst slack %8.3f ns, total negative slack %9.3f ns" \
        $mode $kind [sta::time_sta_ui $slack] [sta::time_sta_ui $tns]]
    }
    if {$mode eq "functional"} {
      unset_case_analysis $test_ports
    }
  }
  foreach line $lines {
    puts $line
  }
  if {$report ne ""} {
    set file [open $report a]
    puts $file [join $lines "\n"]
    close $file
  }
}
