# ============================================================================
# clock_slew.tcl
# Slew at every clock tree pin, each corner and mode
# ============================================================================

# Run from the repository root:
#   SLEW_DB=build/flow/psd_fit/final.odb openroad -no_init -exit scripts/clock_slew.tcl
# Parasitics come from final_CORNER.spef beside the database. SLEW_SPEF gives
# another name with CORNER in it, or "extract" to extract the routed database
# here. A top reads the partition's timing views from SLEW_FIT_DIR (default
# build/flow/psd_fit).

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clock_slew: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# The flow builds and repairs the tree to this slew at the slow corner, and
# every corner and mode is held to it.
set slew_limit 0.150

set database [setting SLEW_DB ""]
if {$database eq ""} {
  fail "no database (set SLEW_DB)"
}
need_file $database
foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# ============================================================================
# Runs
# ============================================================================

# One session for each corner and mode, since a session holds one SDC. The
# session without SLEW_CORNER starts them and sums up.
set all_corners {slow typ fast}
set all_modes   {func shift}
set corner [setting SLEW_CORNER ""]
set mode   [setting SLEW_MODE ""]
if {$corner eq ""} {
  set failed {}
  set worst {}
  foreach corner $all_corners {
    foreach mode $all_modes {
      set ::env(SLEW_CORNER) $corner
      set ::env(SLEW_MODE) $mode
      set status [catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} output]
      set figure ""
      foreach line [split $output \n] {
        if {[string match clock_slew:* $line]} {
          puts $line
        }
        regexp {^clock_slew: \S+ +\S+ +worst ([0-9.]+) ps at ([^, ]+),} $line -> slew pin
        if {[info exists slew]} {
          set figure [list $slew $pin $corner $mode]
          unset slew
        }
      }
      if {$status != 0} {
        lappend failed "$corner $mode"
      } elseif {$figure eq ""} {
        lappend failed "$corner $mode (no figure)"
      }
      if {$figure ne "" && ($worst eq "" || [lindex $figure 0] > [lindex $worst 0])} {
        set worst $figure
      }
    }
  }
  if {$worst eq ""} {
    fail "none of the [expr {[llength $all_corners] * [llength $all_modes]}] runs gave a figure"
  }
  lassign $worst slew pin corner mode
  set text [format "worst %.1f ps at %s (%s, %s), limit %.0f ps" $slew $pin $corner $mode [expr {$slew_limit * 1000}]]
  if {[llength $failed] > 0} {
    fail "[join $failed {, }]; $text"
  }
  puts "clock_slew: PASS at every corner and mode, $text"
  exit 0
}
if {$corner ni $all_corners || $mode ni $all_modes} {
  fail "SLEW_CORNER $corner or SLEW_MODE $mode is none of $all_corners and $all_modes"
}

# ============================================================================
# Design
# ============================================================================

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set design [$block getName]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set fit_dir      [setting SLEW_FIT_DIR build/flow/psd_fit]
set cell_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty [need_file $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
set views {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [dict exists $views $master]} continue
  if {$master eq "psd_fit"} {
    dict set views $master $fit_dir/psd_fit_$corner.lib
  } elseif {[string match RM_IHPSG13_* $master]} {
    dict set views $master $sram_dir/lib/${master}_$sram_corner.lib
  } else {
    fail "no timing view for $master"
  }
  read_liberty [need_file [dict get $views $master]]
}

if {![info exists ::env(SIGNOFF_SDC_TCL)]} {
  set signoff [auto_execok signoff]
  if {$signoff eq ""} {
    fail "signoff is not installed, so the SDC's at_mean_arrival is missing"
  }
  set ::env(SIGNOFF_SDC_TCL) [file normalize [file dirname [exec realpath [lindex $signoff 0]]]/../sdc.tcl]
}
set sdc [need_file constraints/${design}_$mode.sdc]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

set spef_name [setting SLEW_SPEF [file dirname $database]/final_CORNER.spef]
if {$spef_name eq "extract"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    fail "$database has no routed wires to extract"
  }

  # As the views: nominal rules, capacitance 12% either side
  set work_dir [setting SLEW_WORK build/scripts/clock_slew/$design]
  file mkdir $work_dir
  set spef $work_dir/${corner}_$mode.spef
  set spread [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [need_file $platform_dir/rcx_patterns.rules]
  adjust_rc -cc_factor $spread -gndc_factor $spread
  write_spef $spef
  puts "clock_slew: $corner $mode parasitics extracted from $routed routed nets"
} else {
  set spef [string map [list CORNER $corner] $spef_name]
}
read_spef [need_file $spef]

# A clock net without parasitics would show only its pin loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*?)Found } $text -> listed]} {
  fail "no parasitic annotation report"
}
set bare [dict create]
foreach line [split $listed \n] {
  dict set bare [string trim $line] 1
}

# ============================================================================
# Clock tree pins
# ============================================================================

# Every cell pin in a clock network: buffers, gates, register and macro
# clock pins. Antenna diodes carry no arc, so they are left out.
set pins 0
set over {}
set worst 0.0
set worst_pin ""
set register_worst 0.0
set register_pin ""
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {$reference eq "sg13g2_antennanp"} continue
  set name [get_full_name $pin]
  if {[dict exists $bare $name]} {
    incr unannotated
    puts "clock_slew: $corner $mode no parasitics on the net of $name"
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    fail "no slew at $name"
  }
  incr pins
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {[get_property $pin is_register_clock] && $slew > $register_worst} {
    set register_worst $slew
    set register_pin $name
  }
  if {$slew > $slew_limit} {
    lappend over [list $slew $name $reference]
  }
}
if {$pins == 0} {
  fail "$corner $mode: no clock tree pin"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]] && [dict exists $bare $name]} {
    incr unannotated
    puts "clock_slew: $corner $mode no parasitics on the net of port $name"
  }
}

puts [format "clock_slew: %-4s %-5s worst %.1f ps at %s, %d of %d clock tree pins over %.0f ps" \
  $corner $mode [expr {$worst * 1000}] $worst_pin [llength $over] $pins [expr {$slew_limit * 1000}]]
puts [format "clock_slew: %-4s %-5s register and macro clock pins worst %.1f ps at %s" \
  $corner $mode [expr {$register_worst * 1000}] $register_pin]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $item slew name reference
  puts [format "clock_slew: %-4s %-5s   %.1f ps at %s (%s)" $corner $mode [expr {$slew * 1000}] $name $reference]
}
if {$unannotated > 0} {
  fail "$corner $mode: $unannotated clock nets without parasitics"
}
if {[llength $over] > 0} {
  fail "$corner $mode: [llength $over] clock tree pins over [expr {round($slew_limit * 1000)}] ps"
}
puts "clock_slew: $corner $mode PASS"
