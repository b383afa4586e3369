# ============================================================================
# abstract_probe.tcl
# Abstract check seen to fail on broken copies
# ============================================================================

# Run from the repository root: ABSTRACT_LEF=FILE.lef tclsh tests/cases/rules/abstract_probe.tcl
# Each case writes a copy of the abstract with one fault, runs the check on
# it and expects it to fail on that fault.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set abstract  [setting ABSTRACT_LEF build/handoff/psd_fit/psd_fit.lef]
set rules_dir [setting RULES_DIR build/rules]
set probe_dir [setting PROBE_DIR build/rules/probes]
set check     [file normalize [file join [file dirname [info script]] ../../../flow/abstract_check.tcl]]
if {![file readable $abstract]} {
  puts "abstract_probe: FAIL cannot read the abstract '$abstract' (make handoff writes it)"
  exit 1
}
source $rules_dir/grid.tcl
file mkdir $probe_dir
set handle [open $abstract r]
set lines [split [read $handle] "\n"]
close $handle

set results {}

proc run {lef log} {
  set status [catch {exec env ABSTRACT_LEF=$lef tclsh $::check >& $log}]
  set handle [open $log r]
  set text [read $handle]
  close $handle
  return [list $status $text]
}

proc expect_failure {name lef pattern} {
  lassign [run $lef [file join $::probe_dir abstract_$name.log]] status text
  if {$status == 0} {
    puts "abstract_probe: $name FAIL the check passed a broken abstract"
    lappend ::results 0
    return
  }
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line]} {
      puts "abstract_probe: $name ok, \"[string trim $line]\""
      lappend ::results 1
      return
    }
  }
  puts "abstract_probe: $name FAIL the check failed, but not on the fault ($::probe_dir/abstract_$name.log)"
  lappend ::results 0
}

proc broken_copy {name broken} {
  set path [file join $::probe_dir abstract_$name.lef]
  set handle [open $path w]
  puts -nonewline $handle [join $broken "\n"]
  close $handle
  return $path
}

# Line numbers of the Metal5 obstruction bands
set bands {}
set in_metal5 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set words [regexp -all -inline {\S+} [lindex $lines $index]]
  if {[lindex $words 0] eq "LAYER"} {
    set in_metal5 [expr {[lindex $words 1] eq "Metal5"}]
  } elseif {[lindex $words 0] in {END PIN}} {
    set in_metal5 0
  } elseif {$in_metal5 && [lindex $words 0] eq "RECT"} {
    lappend bands $index
  }
}

# ============================================================================
# Cases
# ============================================================================

# The unbroken abstract passes
lassign [run $abstract [file join $probe_dir abstract_original.log]] status text
if {$status != 0} {
  puts "abstract_probe: FAIL the check fails on the unbroken abstract ($probe_dir/abstract_original.log)"
  exit 1
}
puts "abstract_probe: original passes"

set missing [file join $probe_dir abstract_missing.lef]
file delete -force $missing
expect_failure unreadable $missing {^abstract_check: FAIL cannot read the abstract}

if {[llength $bands] < 3} {
  puts "abstract_probe: FAIL the abstract has [llength $bands] Metal5 bands"
  exit 1
}
set middle [lindex $bands [expr {[llength $bands] / 2}]]
set above  [lindex $bands [expr {[llength $bands] / 2 + 1}]]

# A band stretched over the reserved track above it
lassign [regexp -all -inline {\S+} [lindex $lines $middle]] keyword xlo ylo xhi yhi
set top [lindex [regexp -all -inline {\S+} [lindex $lines $above]] 2]
set path [broken_copy track_covered [lreplace $lines $middle $middle "      RECT $xlo $ylo $xhi $top ;"]]
expect_failure track_covered $path {^abstract_check: MISS 1 reserved Metal5 tracks covered$}

# Metal5 obstructed whole, as the flow's bloated abstract has it
lassign [regexp -all -inline {\S+} [lindex $lines [lindex $bands 0]]] keyword xlo ylo xhi yhi
set size [lsearch -inline -regexp $lines {^\s*SIZE }]
set height [lindex [regexp -all -inline {\S+} $size] 3]
set broken [lreplace $lines [lindex $bands 0] [lindex $bands end] "      RECT $xlo 0 $xhi $height ;"]
set path [broken_copy bloated $broken]
expect_failure bloated $path {^abstract_check: MISS [1-9][0-9]* reserved Metal5 tracks covered$}

# A band left out
set path [broken_copy band_missing [lreplace $lines $middle $middle]]
expect_failure band_missing $path {^abstract_check: MISS Metal5 left open between reserved tracks in 1 places$}

# The first signal pin given a Metal5 shape on the tenth reserved track,
# at the west edge
set pin_line [lsearch -regexp $lines {^\s*LAYER Metal[1-4] ;}]
set track [expr {$::rules_reserved_y0 + 10 * $::rules_reserved_pitch}]
set half  [expr {$::rules_reserved_width / 2}]
set broken [linsert $lines [expr {$pin_line + 2}] "      LAYER Metal5 ;" \
  [format "        RECT 0 %.3f 0.8 %.3f ;" [expr {$track - $half}] [expr {$track + $half}]]]
set path [broken_copy pin_on_track $broken]
expect_failure pin_on_track $path {^  track y .* um under pin }

set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "abstract_probe: $passed passed, $failed failed"
exit [expr {$failed > 0}]
