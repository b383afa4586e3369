# ============================================================================
# handoff.tcl
# Hand-off folder of both levels and its listing
# ============================================================================

# Run from the repository root once make has written the abstracts, track
# reports and GDS checks into the folder: tclsh flow/handoff.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

proc collect {source target} {
  if {![file readable $source]} {
    fail "cannot read $source"
  }
  file mkdir [file dirname $target]
  file copy -force $source $target
}

proc lines_of {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return [split $text "\n"]
}

set handoff_dir [setting HANDOFF_DIR build/handoff]
set rules_dir   [setting RULES_DIR build/rules]
set levels      [list psd_fit [setting FIT_DIR build/flow/psd_fit] psd_top [setting TOP_DIR build/flow/psd_top]]
set corners     {slow typ fast}

# ============================================================================
# Views
# ============================================================================

foreach {level build_dir} $levels {
  set level_dir $handoff_dir/$level
  foreach view [concat final.gds final.v final_pg.v [lmap corner $corners {string cat final_ $corner .spef}]] {
    collect $build_dir/$view $level_dir/$view
  }

  # The library and cell names inside each view follow the file name
  foreach corner $corners {
    set view ${level}_$corner.lib
    collect $build_dir/$view $level_dir/$view
    set head [join [lrange [lines_of $level_dir/$view] 0 200] "\n"]
    set library ""
    set cell ""
    regexp {library\s*\(\s*"?([^")\s]+)} $head match library
    regexp {cell\s*\(\s*"?([^")\s]+)} $head match cell
    if {$library ne "${level}_$corner"} {
      fail "$view names its library '$library', not ${level}_$corner"
    }
    if {$cell ne $level} {
      fail "$view holds no cell $level"
    }
  }

  foreach made [list $level.lef abstract.log track_report.txt gds_check.txt] {
    if {![file readable $level_dir/$made]} {
      fail "$level_dir/$made missing (make handoff writes it)"
    }
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Each mode's SDC as the sign-off configuration names it, and the files that
# it sources from its own folder beside it. The sign-off installation's
# helper is named in the README instead of copied.
set helper ""
foreach {level build_dir} $levels {
  set configuration [join [lines_of signoff/$level.toml] "\n"]
  set queue {}
  foreach {match names} [regexp -all -inline {\nsdc\s*=\s*\[([^\]]*)\]} $configuration] {
    foreach {match name} [regexp -all -inline {"([^"]+)"} $names] {
      lappend queue $name
    }
  }
  if {[llength $queue] == 0} {
    fail "signoff/$level.toml names no SDC"
  }

  set copied {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue sdc]
    if {$sdc in $copied} {
      continue
    }
    collect $sdc $handoff_dir/$level/[file tail $sdc]
    lappend copied $sdc
    foreach line [lines_of $sdc] {
      if {![regexp {^\s*source\s+(.+?)\s*$} $line match target]} {
        continue
      }
      if {[regexp {^\[file join \[file dirname \[info script\]\] ([^\s/\]]+)\]$} $target match name]} {
        lappend queue [file join [file dirname $sdc] $name]
      } elseif {[string match {*SIGNOFF_SDC_TCL*} $target]} {
        set helper $target
      } else {
        fail "$sdc sources $target, which the hand-off cannot follow"
      }
    }
  }
  puts "handoff: $level constraints [join [lmap sdc $copied {file tail $sdc}] {, }]"
}

# ============================================================================
# Rules
# ============================================================================

foreach name {tracks.tcl reserved.tcl grid.tcl padding.tcl trunk.tcl} {
  collect $rules_dir/$name $handoff_dir/rules/$name
}

# ============================================================================
# README
# ============================================================================

set readme [open $handoff_dir/README.txt w]
puts $readme "Oundle-PSD back end, hand-off views written by make handoff

Folder psd_top holds the top, which places psd_fit four times, and folder
psd_fit holds the partition, whose views the top's netlists and GDS refer to.

  final.gds              layout, the top's with the partitions merged in
  final.v                netlist for timing and simulation
  final_pg.v             netlist with supply ports for LVS
  final_<corner>.spef    parasitics at slow, typ and fast
  <level>_<corner>.lib   timing views at slow, typ and fast
  <level>.lef            abstract, Metal5 open on every reserved track
  <level>_<mode>.sdc     constraints of the modes func and shift, with
                         the level's common file that they source
  track_report.txt       track report of the routed database
  gds_check.txt          TopMetal2 check of final.gds
  abstract.log           abstract writer and its check

Folder rules holds the rule script's output: track grid, reserved tracks,
padding list and clock trunk rule."
if {$helper ne ""} {
  puts $readme "
The SDCs take at_mean_arrival from the sign-off installation's sdc.tcl,
which is not part of this folder. They read it as '$helper',
so SIGNOFF_SDC_TCL must name that file before they are read."
}
close $readme

# ============================================================================
# Listing
# ============================================================================

# Every file below the folder with its size, then each check's verdict and
# its summary lines
proc files_below {dir} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $dir *]] {
    if {[file isdirectory $path]} {
      lappend found {*}[files_below $path]
    } else {
      lappend found $path
    }
  }
  return $found
}

set listing_file $handoff_dir/listing.txt
set entries {}
foreach path [files_below $handoff_dir] {
  set name [string range $path [string length $handoff_dir/] end]
  if {$name ne "listing.txt"} {
    lappend entries [format "%-34s %12d" $name [file size $path]]
  }
}

set verdicts {}
set summaries [dict create abstract {} tracks {}]
foreach {level build_dir} $levels {
  foreach {check file tool} {abstract abstract.log abstract_check gds gds_check.txt gds_check tracks track_report.txt track_report} {
    set lines [lines_of $handoff_dir/$level/$file]
    set verdict FAIL
    set reason "no verdict in $file"
    if {[lsearch -exact $lines "$tool: PASS"] >= 0} {
      set verdict PASS
      set reason ""
    } elseif {[set index [lsearch -regexp $lines "^$tool: FAIL "]] >= 0} {
      set reason [string range [lindex $lines $index] [string length "$tool: FAIL "] end]
    }
    lappend verdicts [string trimright [format "%-8s %-9s %-5s %s" $level $check $verdict $reason]]
    if {$check in {abstract tracks}} {
      dict lappend summaries $check $level {*}[lmap line $lines {
        if {![regexp {^(abstract_lef|abstract_check|track_report): } $line]} continue
        string cat "  " $line
      }]
    }
  }
}

set listing [open $listing_file w]
puts $listing "Hand-off listing, written by make handoff"
puts $listing ""
puts $listing "Files and sizes in bytes"
puts $listing ""
puts $listing [join $entries "\n"]
puts $listing ""
puts $listing "Checks"
puts $listing ""
puts $listing [join $verdicts "\n"]
puts $listing ""
puts $listing "Abstracts"
puts $listing ""
puts $listing [join [dict get $summaries abstract] "\n"]
puts $listing ""
puts $listing "Track reports"
puts $listing ""
puts $listing [join [dict get $summaries tracks] "\n"]
close $listing

# The listing is also kept with the runs, where it is committed
set runs_copy [setting HANDOFF_RUNS_LISTING runs/handoff_listing.txt]
if {$runs_copy ne "none"} {
  file copy -force $listing_file $runs_copy
}
puts "handoff: [llength $entries] files in $handoff_dir, listing in $listing_file"
puts "handoff: [join $verdicts "\nhandoff: "]"
