# ============================================================================
# eco_route.tcl
# Fit partition ECO: route of the whole database after the ECO's edits
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/eco_place.odb
set block [ord::get_db_block]
source $flow_dir/psd_fit/eco_common.tcl

# ----------------------------------------------------------------------------
# Route of the whole database
# ----------------------------------------------------------------------------

# Every signal wire is removed and the database routed again along new
# guides, with the route stage's layer adjustments, so that no kept wire
# collides with a moved pin. Placement stays as the ECO left it.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $flow_dir/psd_fit/route_settings.tcl

# After R13's ECO the global route ended with 227 overflowing tracks, one
# or two in each of 152 cells around the engine's east corner, where the
# square-root step and the operand select meet the control port's bus
# (run R13, second ECO). The detailed router takes such an overflow in its
# first passes, so the global route here allows it and reports it.
global_route -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $build_dir/congestion_eco.rpt -verbose

set violations [route_in_detail eco]
puts "eco detailed route: $violations violations"

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

report_design_area
write_db $build_dir/eco.odb
set report $build_dir/eco_route_timing.rpt
close [open $report w]
read_extraction $build_dir/eco.odb eco_after
report_eco "after"
if {$violations > 0} {
  error "eco route ended with $violations violations, see $build_dir/eco_drc.rpt"
}
