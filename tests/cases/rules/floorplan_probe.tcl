# ============================================================================
# floorplan_probe.tcl
# Floorplan check seen to fail on broken copies
# ============================================================================

# Run from the repository root: openroad -no_init -exit -db PLACED.odb tests/cases/rules/floorplan_probe.tcl
# Each case reads a fresh copy of the open database, breaks one target and
# expects the check to miss that target and fail.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ni {psd_fit psd_top}} {
  puts "floorplan_probe: FAIL open a placed psd_fit or psd_top database with -db"
  exit 1
}
set level [$block getName]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set probe_dir [setting PROBE_DIR build/rules/probes]
set check     [file normalize [file join [file dirname [info script]] ../../../scripts/check_floorplan.tcl]]
file mkdir $probe_dir
set original [file join $probe_dir floorplan_original.odb]
write_db $original

set results {}

proc run {database log} {
  set status [catch {exec openroad -no_init -exit -db $database $::check >& $log}]
  set handle [open $log r]
  set text [read $handle]
  close $handle
  return [list $status $text]
}

# The unbroken database may miss targets already, so a case counts only
# when the expected miss is new against its report
lassign [run $original [file join $probe_dir floorplan_original.log]] status baseline

proc expect_failure {name database pattern} {
  lassign [run $database [file join $::probe_dir floorplan_$name.log]] status text
  if {$status == 0} {
    puts "floorplan_probe: $name FAIL the check passed a broken database"
    lappend ::results 0
    return
  }
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line] && [lsearch -exact [split $::baseline "\n"] $line] < 0} {
      puts "floorplan_probe: $name ok, \"[string trim $line]\""
      lappend ::results 1
      return
    }
  }
  puts "floorplan_probe: $name FAIL the check failed, but not on the fault ($::probe_dir/floorplan_$name.log)"
  lappend ::results 0
}

# Breaks a fresh copy with the script given, which sees the copy as $copy
proc broken_copy {name script} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $::original
  set copy [[$database getChip] getBlock]
  eval $script
  set path [file join $::probe_dir floorplan_$name.odb]
  odb::write_db $database $path
  odb::dbDatabase_destroy $database
  return $path
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found]
}

# ============================================================================
# Cases
# ============================================================================

set missing [file join $probe_dir floorplan_missing.odb]
file delete -force $missing
expect_failure unreadable $missing {^Error: .*(does not exist|failed to read_db)}

if {$level eq "psd_fit"} {
  # Upper window SRAM flipped
  set path [broken_copy macro_flipped {
    set upper [lindex [macros_of $copy RM_IHPSG13_1P_256x48_c2_bm_bist] end]
    set place [$upper getLocation]
    $upper setPlacementStatus PLACED
    $upper setOrient MX
    $upper setLocation {*}$place
    $upper setPlacementStatus FIRM
  }]
  expect_failure macro_flipped $path {^check_floorplan: MISS +upper window SRAM .* placed MX, wanted R0$}

  # A north-gap pin moved over the factor SRAM
  set path [broken_copy pin_moved {
    set bterm [$copy findBTerm cfg_req]
    set factor [lindex [macros_of $copy RM_IHPSG13_1P_64x64_c2_bm_bist] 0]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([[$factor getBBox] xMin] + [[$factor getBBox] xMax]) / 2}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x [expr {[[$copy getDieArea] yMax] - $height}] [expr {$x + $width}] [[$copy getDieArea] yMax]
    $bpin setPlacementStatus $status
  }]
  expect_failure pin_moved $path {^check_floorplan: MISS +north gap: .*cfg_req.*$}

  # A cell moved into the template SRAM's keep-out
  set path [broken_copy cell_in_keep_out {
    set template [lindex [macros_of $copy RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
    foreach inst [$copy getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        set box [$template getBBox]
        $inst setLocation [expr {[$box xMin] + 100 * $::dbu}] [expr {[$box yMax] + 5 * $::dbu}]
        break
      }
    }
  }]
  expect_failure cell_in_keep_out $path {^check_floorplan: MISS +u?.* keep-out free of cells \([1-9].*$}

  # Chain 1 cut at its first scan flop
  set path [broken_copy chain_broken {
    set net [[$copy findBTerm {scan_in[1]}] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        break
      }
    }
  }]
  expect_failure chain_broken $path {^check_floorplan: MISS +chain 1: .*$}

  # Outline one 15.12 um step taller than the frozen one
  set path [broken_copy outline_grown {
    set die [$copy getDieArea]
    set grown [odb::Rect]
    $grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 15120}]
    $copy setDieArea $grown
  }]
  expect_failure outline_grown $path {^check_floorplan: MISS +outline .*$}
} else {
  # Readout SRAM flipped
  set path [broken_copy readout_flipped {
    set readout [lindex [macros_of $copy RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
    set place [$readout getLocation]
    $readout setPlacementStatus PLACED
    $readout setOrient MX
    $readout setLocation {*}$place
    $readout setPlacementStatus FIRM
  }]
  expect_failure readout_flipped $path {^check_floorplan: MISS +readout SRAM .* placed MX, wanted R0.*$}

  # Western readout SRAM moved east over the second partition's north pins,
  # as the readout SRAMs stood in run R44
  set path [broken_copy readout_over_pins {
    set readouts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [macros_of $copy RM_IHPSG13_2P_256x32_c2_bm_bist]]
    set readout [lindex $readouts 0]
    set partitions {}
    foreach inst [$copy getInsts] {
      if {[[$inst getMaster] getName] eq "psd_fit"} {
        lappend partitions $inst
      }
    }
    set partition [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] 1]
    set place [$readout getLocation]
    $readout setPlacementStatus PLACED
    $readout setLocation [expr {[[$partition getBBox] xMax] - [[$readout getMaster] getWidth]}] [lindex $place 1]
    $readout setPlacementStatus FIRM
  }]
  expect_failure readout_over_pins $path {^check_floorplan: MISS +readout SRAM .* with its halo clear of the north pins of .*$}

  # Second partition moved off the track grid by half a Metal5 track
  set path [broken_copy partition_off_grid {
    set partitions {}
    foreach inst [$copy getInsts] {
      if {[[$inst getMaster] getName] eq "psd_fit"} {
        lappend partitions $inst
      }
    }
    set partition [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] 1]
    set place [$partition getLocation]
    $partition setPlacementStatus PLACED
    $partition setLocation [lindex $place 0] [expr {[lindex $place 1] + 210}]
    $partition setPlacementStatus FIRM
  }]
  expect_failure partition_off_grid $path {^check_floorplan: MISS +u_fit[0-9]+ origin .* on the track grid.*$}

  # An APB pin moved to the north edge
  set path [broken_copy apb_pin_moved {
    set bterm [$copy findBTerm apb_psel]
    set bpin [lindex [$bterm getBPins] 0]
    set layer [[$copy getTech] findLayer Metal2]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {([[$copy getDieArea] xMin] + [[$copy getDieArea] xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [expr {[[$copy getDieArea] yMax] - 500}] [expr {$x + 200}] [[$copy getDieArea] yMax]
    $bpin setPlacementStatus $status
  }]
  expect_failure apb_pin_moved $path {^check_floorplan: MISS +APB3: .*apb_psel.*$}

  # Link-domain chain cut at its first flop
  set path [broken_copy chain_broken {
    set net [[$copy findBTerm {scan_in[17]}] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        break
      }
    }
  }]
  expect_failure chain_broken $path {^check_floorplan: MISS +chain 17: .*$}
}

set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "floorplan_probe: $passed passed, $failed failed"
exit [expr {$failed > 0}]
