# ============================================================================
# idle_power_probe.tcl
# Idle power annotation check seen to fail
# ============================================================================

# Run from the repository root after scripts/idle_power.tcl, with the same
# IDLE_TOP_DIR, IDLE_FIT_DIR and IDLE_WORK: tclsh tests/cases/scripts/idle_power_probe.tcl
# Each case hands the power report a damaged copy of the idle activity and
# expects it to fail.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_file {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

set top_dir   [setting IDLE_TOP_DIR build/flow/psd_top]
set fit_dir   [setting IDLE_FIT_DIR build/flow/psd_fit]
set work_dir  [setting IDLE_WORK build/scripts/idle_power]
set probe_dir build/scripts/probes/idle_power
file mkdir $probe_dir
if {![info exists ::env(SIGNOFF_SDC_TCL)]} {
  set ::env(SIGNOFF_SDC_TCL) [file normalize [file dirname [exec realpath [lindex [auto_execok signoff] 0]]]/../sdc.tcl]
}

set saif $work_dir/idle.saif
set log  $work_dir/rtl_idle.log
foreach path [list $saif $log] {
  if {![file readable $path]} {
    puts "idle_power_probe: FAIL cannot read $path (run scripts/idle_power.tcl first)"
    exit 1
  }
}
if {![regexp -line {^FIGURE idle_start_ns (\d+)$} [read_file $log] -> start]
    || ![regexp -line {^FIGURE idle_end_ns (\d+)$} [read_file $log] -> end]} {
  puts "idle_power_probe: FAIL no idle window in $log"
  exit 1
}
set window_ps [expr {($end + 1 - $start) * 1000}]
set results {}

# Copies the activity file, leaving out every instance block that drop
# accepts (called with the block's path and its lines)
proc copy_without {target drop} {
  set input [open $::saif r]
  set output [open $target w]
  set path {}
  set blocks {}
  set held {}
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> name]} {
      lappend path $name
      lappend blocks [list instance [llength $held]]
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend blocks [list net [llength $held]]
    }
    lappend held $line
    if {[regexp {^\s*\)\s*$} $line]} {
      lassign [lindex $blocks end] kind first
      set blocks [lrange $blocks 0 end-1]
      if {$kind eq "instance"} {
        if {[{*}$drop [join $path /] [lrange $held $first end]]} {
          set held [lreplace $held[set held {}] $first end]
          incr dropped
        }
        set path [lrange $path 0 end-1]
      }
    }
    if {[llength $blocks] == 0} {
      puts $output [join $held \n]
      set held {}
    }
  }
  puts -nonewline $output [join $held \n]
  close $input
  close $output
  return $dropped
}

proc one_partition {path lines} {
  return [string match */dut/u_fit3 $path]
}

proc clock_gates {path lines} {
  return [expr {[lsearch -regexp $lines {^\s*\(GCLK }] >= 0}]
}

proc expect_failure {case activity scope pattern} {
  set log $::probe_dir/$case.log
  set status [catch {exec env POWER_TOP_NETLIST=$::top_dir/final.v POWER_FIT_NETLIST=$::fit_dir/final.v \
    POWER_TOP_SPEF=$::top_dir/final_typ.spef POWER_FIT_SPEF=$::fit_dir/final_typ.spef POWER_SAIF=$activity \
    POWER_SCOPE=$scope POWER_WINDOW_PS=$::window_ps POWER_RESULT=$::probe_dir/$case.power \
    sta -no_init -exit scripts/idle_power_report.tcl >& $log}]
  if {$status == 0} {
    puts "idle_power_probe: $case FAIL the report passed ($log)"
    lappend ::results 0
    return
  }
  set shown {}
  foreach line [split [read_file $log] \n] {
    if {[regexp {annotated} $line]} {
      lappend shown $line
    }
    if {[regexp $pattern $line]} {
      puts "idle_power_probe: $case ok, \"$line\""
      foreach line $shown {
        puts "idle_power_probe:   $line"
      }
      lappend ::results 1
      return
    }
  }
  puts "idle_power_probe: $case FAIL the report failed, but not on the fault ($log)"
  lappend ::results 0
}

# ============================================================================
# Cases
# ============================================================================

# One partition's activity missing
set dropped [copy_without $probe_dir/partition.saif one_partition]
puts "idle_power_probe: partition case leaves out $dropped instance block of u_fit3"
expect_failure partition $probe_dir/partition.saif idle_power_replay/dut {^idle_power: FAIL too few pins annotated}

# Every clock gate's activity missing, a small share of the pins
set dropped [copy_without $probe_dir/gates.saif clock_gates]
puts "idle_power_probe: gates case leaves out $dropped clock gates"
expect_failure gates $probe_dir/gates.saif idle_power_replay/dut {^idle_power: FAIL too few pins annotated}

# Activity read one level too deep, so no name lines up
expect_failure scope $saif idle_power_replay/dut/u_fit0 {^idle_power: FAIL too few pins annotated}

# An activity file that cannot be read
expect_failure unreadable $probe_dir/missing.saif idle_power_replay/dut {^idle_power: FAIL cannot read .*missing.saif}

# ============================================================================
# Verdict
# ============================================================================

set passed [llength [lsearch -all $results 1]]
set failed [expr {[llength $results] - $passed}]
puts "idle_power_probe: $passed passed, $failed failed"
exit [expr {$failed > 0}]
