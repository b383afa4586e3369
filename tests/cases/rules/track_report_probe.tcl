# ============================================================================
# track_report_probe.tcl
# Track report seen to fail on broken copies
# ============================================================================

# Run from the repository root: openroad -no_init -exit -db DATABASE.odb tests/cases/rules/track_report_probe.tcl
# Each case writes a copy of the open database with one fault, runs the
# report on it and expects it to fail on that fault.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "track_report_probe: FAIL no database is open (give it with -db)"
  exit 1
}
set tech      [ord::get_db_tech]
set dbu       [$tech getDbUnitsPerMicron]
set die       [$block getDieArea]
set rules_dir [setting RULES_DIR build/rules]
set probe_dir [setting PROBE_DIR build/rules/probes]
set report    [file normalize [file join [file dirname [info script]] ../../../scripts/track_report.tcl]]
file mkdir $probe_dir
source $rules_dir/grid.tcl

set results {}

proc run {database log} {
  set status [catch {exec openroad -no_init -exit -db $database $::report >& $log}]
  set handle [open $log r]
  set text [read $handle]
  close $handle
  return [list $status $text]
}

# The unbroken database may fail already, so a case counts only when the
# expected line is new against its report
set original [file join $probe_dir original.odb]
write_db $original
lassign [run $original [file join $probe_dir original.log]] status baseline

proc expect_failure {name database pattern} {
  lassign [run $database [file join $::probe_dir $name.log]] status text
  if {$status == 0} {
    puts "track_report_probe: $name FAIL the report passed a broken database"
    lappend ::results 0
    return
  }
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line] && [lsearch -exact [split $::baseline "\n"] $line] < 0} {
      puts "track_report_probe: $name ok, the report failed with \"[string trim $line]\""
      lappend ::results 1
      return
    }
  }
  puts "track_report_probe: $name FAIL the report failed, but not on the fault ($::probe_dir/$name.log)"
  lappend ::results 0
}

proc draw {net_name layer_name points} {
  set net [odb::dbNet_create $::block $net_name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  return $net
}

# ============================================================================
# Database that cannot be read
# ============================================================================

set missing [file join $probe_dir missing.odb]
file delete -force $missing
expect_failure unreadable $missing {^Error: .*(does not exist|failed to read_db)}

# ============================================================================
# Wire on a reserved track
# ============================================================================

# A Metal5 wire of ten microns along the reserved track nearest the centre
set pitch  [expr {round($::rules_reserved_pitch * $dbu)}]
set y0     [expr {round($::rules_reserved_y0 * $dbu)}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set track  [expr {$y0 + round(double($centre_y - $y0) / $pitch) * $pitch}]
set length [expr {10 * $dbu}]
set probe  [draw probe_reserved_wire Metal5 [list [list $centre_x $track] [list [expr {$centre_x + $length}] $track]]]
set copy [file join $probe_dir reserved_wire.odb]
write_db $copy
expect_failure reserved_wire $copy {^track_report: block shapes within spacing of a reserved track +[1-9][0-9]*$}
odb::dbNet_destroy $probe

# ============================================================================
# Supply via on a reserved track
# ============================================================================

# A Via4 of a supply net centred on the reserved track, 20 um east of the
# probe wire above, as a misplaced rail stack would leave it
set supply [odb::dbNet_create $block probe_supply]
$supply setSpecial
$supply setSigType POWER
set swire [odb::dbSWire_create $supply ROUTED]
set via4 ""
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "Metal4" && [[$via getTopLayer] getName] eq "Metal5"} {
    set via4 $via
    break
  }
}
odb::dbSBox_create $swire $via4 [expr {$centre_x + 20 * $dbu}] $track STRIPE
set copy [file join $probe_dir supply_via.odb]
write_db $copy
expect_failure supply_via $copy {^track_report: block shapes within spacing of a reserved track +[1-9][0-9]*$}
odb::dbNet_destroy $supply

# ============================================================================
# Neighbour too close to a trunk wire
# ============================================================================

# Only a level with routed trunk nets: a Metal4 wire of another net is drawn
# beside the first long Metal4 trunk wire, at 1.5 times the kit's spacing
source [file join [file dirname [info script]] ../../../flow/rules/clock_trunk.tcl]
read_liberty [setting SC_LIB $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
lassign [clock_trunk $::rules_partitions] trunk_nets trunk_pins
set target ""
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $paths begin $wire
  while {$target eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal4" && [$shape getDY] > 6 * $dbu} {
        set target [$shape getBox]
        break
      }
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  puts "track_report_probe: trunk_neighbour skipped, no routed Metal4 trunk wire at this level"
} else {
  set metal4  [$tech findLayer Metal4]
  set offset  [expr {[$target xMax] + round(1.5 * [$metal4 getSpacing]) + [$metal4 getWidth] / 2}]
  set middle  [expr {([$target yMin] + [$target yMax]) / 2}]
  draw probe_trunk_neighbour Metal4 [list [list $offset [expr {$middle - 2 * $dbu}]] [list $offset [expr {$middle + 2 * $dbu}]]]
  set copy [file join $probe_dir trunk_neighbour.odb]
  write_db $copy
  expect_failure trunk_neighbour $copy {^track_report: trunk segments below double spacing +[1-9][0-9]*$}
}

# ============================================================================
# No reserved tracks
# ============================================================================

set metal5 [$tech findLayer Metal5]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $metal5 && [$obstruction getInstance] eq "NULL"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set copy [file join $probe_dir no_reserved_tracks.odb]
write_db $copy
expect_failure no_reserved_tracks $copy {^track_report: FAIL no reserved Metal5 track is obstructed.*}

set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "track_report_probe: $passed passed, $failed failed"
exit [expr {$failed > 0}]
