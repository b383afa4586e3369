# ============================================================================
# eco.tcl
# Fit partition ECO on the routed database
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

set eco_input  route.odb
set eco_output eco.odb
set eco_name   eco
read_db $build_dir/$eco_input
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
source $flow_dir/psd_fit/route_settings.tcl

# ----------------------------------------------------------------------------
# Edits and placement
# ----------------------------------------------------------------------------

# Routing the touched nets took 0.09 ns of hold from a scan input at the
# fast corner (run R13f), which a wider margin covers in part. A tenth of
# each electrical limit in hand meets them at sign-off (runs R20b, R24).
# The partition's ECO of record (R24) ran before hold cells on failing
# setup paths were taken out, and the step has not been tried here.
set hold_margin       0.06
set setup_margin      0.02
set electrical_margin 10
set free_setup_paths  0
set setup_case   {}
source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set violations [route_in_detail $eco_name]
write_eco $violations
