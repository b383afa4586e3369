# ============================================================================
# scan_shift_probe.tcl
# Scan shift simulation seen to fail on broken netlists
# ============================================================================

# Run from the repository root:
#   tclsh tests/cases/scripts/scan_shift_probe.tcl NETLIST [TOP] [UNSTITCHED]
# NETLIST is a netlist with stitched chains that passes the check, for
# example the one that scan_shift.tcl writes from a placed database.
# UNSTITCHED, optional, is a netlist of the same top without chains (the
# synthesized one). Each case writes a broken copy and expects a failure.

if {[llength $argv] < 1} {
  puts "scan_shift_probe: FAIL give a netlist with stitched chains"
  exit 1
}
lassign $argv netlist top unstitched
if {$top eq ""} {
  set top psd_fit
}
if {![file readable $netlist]} {
  puts "scan_shift_probe: FAIL cannot read $netlist"
  exit 1
}

set probe_dir build/scripts/probes/scan_shift
set check     scripts/scan_shift.tcl
file mkdir $probe_dir
set results {}

proc read_file {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Applies SCRIPT to the text of the Nth scan flop instance, seen as $cell
proc broken_copy {case count script} {
  set text [read_file $::netlist]
  set matches [regexp -all -inline -indices -lineanchor {^\s*sg13g2_sdfrbp\w* [^;]*;} $text]
  if {[llength $matches] < $count} {
    puts "scan_shift_probe: $case FAIL the netlist has fewer than $count scan flops"
    return ""
  }
  lassign [lindex $matches [expr {$count - 1}]] first last
  set cell [string range $text $first $last]
  eval $script
  set copy $::probe_dir/$case.v
  write_file $copy [string replace $text $first $last $cell]
  return $copy
}

proc expect_failure {case netlists pattern} {
  set log $::probe_dir/$case.log
  set status [catch {exec env SCAN_TOP=$::top SCAN_NETLISTS=$netlists SCAN_WORK=$::probe_dir/$case \
    openroad -no_init -exit $::check >& $log}]
  set text [read_file $log]
  if {$status == 0 || ![regexp -line {^scan_shift: FAIL} $text]} {
    puts "scan_shift_probe: $case FAIL the check passed ($log)"
    lappend ::results 0
    return
  }
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      puts "scan_shift_probe: $case ok, \"$line\""
      lappend ::results 1
      return
    }
  }
  puts "scan_shift_probe: $case FAIL the check failed, but not on the fault ($log)"
  lappend ::results 0
}

# ============================================================================
# Cases
# ============================================================================

# One link cut: the 200th scan flop takes its scan input from its own data input
set copy [broken_copy cut 200 {
  regexp {\.D\(([^)]*)\)} $cell -> data
  regsub {\.SCD\([^)]*\)} $cell ".SCD($data)" cell
}]
if {$copy ne ""} {
  expect_failure cut $copy {^scan_shift: chain \d+: scan_in\S* (ends|forks) after}
} else {
  lappend results 0
}

# The traced chains are whole, but the 100th scan flop is held in reset, so
# only the simulation sees it
set copy [broken_copy reset 100 {
  regsub {\.RESET_B\([^)]*\)} $cell ".RESET_B(1'b0)" cell
}]
if {$copy ne ""} {
  expect_failure reset $copy {^scan_shift: chain \d+: cycle \d+, bit \d+: 0 where 1 went in}
} else {
  lappend results 0
}

# A netlist that cannot be read
write_file $probe_dir/truncated.v [string range [read_file $netlist] 0 100000]
expect_failure truncated $probe_dir/truncated.v {^scan_shift: FAIL cannot (read netlist|link)}

# No chain at all
if {$unstitched ne ""} {
  expect_failure unstitched $unstitched {^scan_shift: FAIL no chain could be traced}
}

# ============================================================================
# Verdict
# ============================================================================

set passed [llength [lsearch -all $results 1]]
set failed [expr {[llength $results] - $passed}]
puts "scan_shift_probe: $passed passed, $failed failed"
exit [expr {$failed > 0}]
