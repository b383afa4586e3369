# ============================================================================
# reset_xcheck_probe.tcl
# Four-state reset check seen to fail on broken copies
# ============================================================================

# Run from the repository root: tclsh tests/cases/scripts/reset_xcheck_probe.tcl
# Each case writes a scratch copy of one RTL file with one register's reset
# removed, and expects the check to fail on the output that it drives.

set probe_dir build/scripts/probes/reset_xcheck
set check     scripts/reset_xcheck.tcl
file mkdir $probe_dir
set results {}

# Copies rtl/FILE with the first line that matches PATTERN removed
proc without_reset {case file pattern} {
  set handle [open rtl/$file r]
  set lines [split [read $handle] \n]
  close $handle
  set index [lsearch -regexp $lines $pattern]
  if {$index < 0} {
    puts "reset_xcheck_probe: $case FAIL no line in rtl/$file matches $pattern"
    return ""
  }
  file mkdir $::probe_dir/$case
  set copy $::probe_dir/$case/$file
  set handle [open $copy w]
  puts -nonewline $handle [join [lreplace $lines $index $index] \n]
  close $handle
  return $copy
}

proc expect_failure {case arguments pattern} {
  set log $::probe_dir/$case.log
  set status [catch {exec tclsh $::check {*}$arguments -work $::probe_dir/$case >& $log}]
  set handle [open $log r]
  set text [read $handle]
  close $handle
  if {$status == 0} {
    puts "reset_xcheck_probe: $case FAIL the check passed ($log)"
    lappend ::results 0
    return
  }
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      puts "reset_xcheck_probe: $case ok, \"$line\""
      lappend ::results 1
      return
    }
  }
  puts "reset_xcheck_probe: $case FAIL the check failed, but not on the fault ($log)"
  lappend ::results 0
}

# ============================================================================
# Cases
# ============================================================================

# link_valid without its reset
set copy [without_reset link_valid top_link.v {^\s+link_valid <= 1'b0;}]
if {$copy ne ""} {
  expect_failure link_valid [list -replace $copy] {link_valid is x}
} else {
  lappend results 0
}

# The partition's acknowledge without its reset, seen inside the top
set copy [without_reset cfg_ack fit_ctrl.v {^\s+cfg_ack\s+<= 1'b0;}]
if {$copy ne ""} {
  expect_failure cfg_ack [list -replace $copy] {u_fit0.cfg_ack is x}
} else {
  lappend results 0
}

# A replacement that cannot be read
expect_failure unreadable [list -replace $probe_dir/missing/top_link.v] {FAIL cannot read}

# ============================================================================
# Verdict
# ============================================================================

set passed [llength [lsearch -all $results 1]]
set failed [expr {[llength $results] - $passed}]
puts "reset_xcheck_probe: $passed passed, $failed failed"
exit [expr {$failed > 0}]
