# ============================================================================
# clock_flat_probe.tcl
# Flat clock check seen to fail on broken copies
# ============================================================================

# Run from the repository root:
#   openroad -no_init -exit -db build/flow/psd_fit/cts.odb tests/cases/scripts/clock_flat_probe.tcl
# Each case breaks a copy of the open database or hides an input, and
# expects the check to fail on it.

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "psd_fit"} {
  puts "clock_flat_probe: FAIL open a psd_fit database with a clock tree (-db)"
  exit 1
}

set probe_dir build/scripts/probes/clock_flat
set check     scripts/clock_flat.tcl
file mkdir $probe_dir
set original $probe_dir/original.odb
write_db $original
set results {}

proc expect_failure {case command pattern} {
  set log $::probe_dir/$case.log
  set status [catch {exec {*}$command >& $log}]
  set handle [open $log r]
  set text [read $handle]
  close $handle
  if {$status == 0} {
    puts "clock_flat_probe: $case FAIL the check passed ($log)"
    lappend ::results 0
    return
  }
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      puts "clock_flat_probe: $case ok, \"$line\""
      lappend ::results 1
      return
    }
  }
  puts "clock_flat_probe: $case FAIL the check failed, but not on the fault ($log)"
  lappend ::results 0
}

# ============================================================================
# Cases
# ============================================================================

# One register taken off the tree and clocked straight from the clk_core port
set database [odb::dbDatabase_create]
odb::read_db $database $original
set copy [[$database getChip] getBlock]
set port_net [[$copy findBTerm clk_core] getNet]
set moved ""
foreach inst [$copy getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq $port_net} continue
  $clock_pin disconnect
  $clock_pin connect $port_net
  set moved [$inst getName]
  break
}
odb::write_db $database $probe_dir/skew.odb
odb::dbDatabase_destroy $database
puts "clock_flat_probe: skew case moves $moved onto the clk_core port"
expect_failure skew [list env CLOCK_DB=$probe_dir/skew.odb openroad -no_init -exit $check] \
  {^clock_flat: slow level psd_fit .* window .* OVER}

# A database that cannot be read
expect_failure unreadable [list env CLOCK_DB=$probe_dir/missing.odb openroad -no_init -exit $check] \
  {^clock_flat: FAIL cannot read}

# A parasitics file that cannot be read
expect_failure spef [list env CLOCK_DB=$original CLOCK_SPEF_SLOW=$probe_dir/missing.spef \
  openroad -no_init -exit $check] {^clock_flat: FAIL cannot read .*missing.spef}

# The flat top without its partition netlist
file mkdir $probe_dir/top
expect_failure top [list env CLOCK_TOP_DIR=$probe_dir/top CLOCK_FIT_DIR=$probe_dir/top sta -no_init -exit $check] \
  {^clock_flat: FAIL cannot read .*final.v}

# ============================================================================
# Verdict
# ============================================================================

set passed [llength [lsearch -all $results 1]]
set failed [expr {[llength $results] - $passed}]
puts "clock_flat_probe: $passed passed, $failed failed"
exit [expr {$failed > 0}]
