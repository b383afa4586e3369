# ============================================================================
# utilization.tcl
# Starting and placed utilization of one level
# ============================================================================

# Run from the repository root:
#   UTIL_START_DB=build/flow/psd_fit/floorplan.odb \
#     openroad -no_init -exit -db build/flow/psd_fit/final.odb scripts/utilization.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

# The specification's starting utilization of the partition. The top's
# outline follows from the partition's, and no utilization is set for it.
set start_limit [dict create psd_fit 0.52]

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no database is open (give it with -db)"
}
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Areas
# ============================================================================

# Cell, macro and core area in um2. Fill, decap and antenna cells are not
# counted, and a plain flop counts at the size of its scan cell, which the
# scan stage puts in its place, as the floorplan counts them.
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  set cells 0.0
  set macros 0.0
  set partitions 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
    if {[string match sg13g2_dfrbpq_* [$master getName]]} {
      set master $scan_flop
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "psd_fit"} {
      set partitions [expr {$partitions + $area}]
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0.0} {
    fail "[$block getName] has no core area"
  }
  return [list $cells $macros $partitions $core_area $count]
}

# At the top the partitions are taken out of the core with their area, so
# that the figure is that of the top's own cells and SRAMs
proc report {label figures} {
  lassign $figures cells macros partitions core count
  set share [expr {($cells + $macros) / ($core - $partitions)}]
  puts [format "utilization: %-7s %5.1f%%  cells %10.0f um2 (%d), SRAMs %9.0f um2, core %11.0f um2, partitions %11.0f um2" \
    $label [expr {100.0 * $share}] $cells $count $macros $core $partitions]
  return $share
}

# The floorplan's database holds the netlist as the outline was sized for it
set start_db [setting UTIL_START_DB ""]
if {$start_db eq "" || ![file readable $start_db]} {
  fail "cannot read the floorplan database '$start_db' (give it with UTIL_START_DB)"
}
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
if {[$start_block getName] ne $design} {
  fail "$start_db holds [$start_block getName], not $design"
}

set start_share  [report start [areas $start_block]]
set placed_share [report placed [areas $block]]

# ============================================================================
# Verdict
# ============================================================================

set figure [format "%s starting %.1f%%, placed %.1f%%" $design [expr {100.0 * $start_share}] [expr {100.0 * $placed_share}]]
if {![dict exists $start_limit $design]} {
  puts "utilization: $figure, not judged, because the specification sets no utilization for $design"
  exit 0
}
set limit [dict get $start_limit $design]
if {$start_share > $limit} {
  fail "$figure, starting over [expr {round(100 * $limit)}]%"
}
puts [format "utilization: PASS, %s (starting limit %.0f%%)" $figure [expr {100.0 * $limit}]]
