# ============================================================================
# eco.tcl
# Fit partition timing and electrical ECO on the routed database: the
# edits and their legalization (eco_route.tcl routes the result)
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/route.odb
set block [ord::get_db_block]
source $flow_dir/psd_fit/eco_common.tcl

close [open $report w]
read_extraction $build_dir/route.odb eco_before
report_eco "before"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Electrical limits with a tenth of each limit in hand, then the
# clock limits, setup by sizing and buffering, and hold at the capturing
# pins, all on the extracted wires.
repair_design -slew_margin 10 -cap_margin 10
split_clock_fanout 8
size_clock_buffers $clock_slew none
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 0.03 -setup_margin 0.02 -verbose
repair_hold_at_capture 0.03 0.02 none

# The new and resized cells are legalized with their neighbours free to
# step aside. In R13's rows, at 74% and with every row of the engine
# full, locking the unchanged cells left an upsized cell room only far
# from its nets, and routing the touched nets alone beside the kept wires
# ended its first pass with 73,580 violations (run R13, ECO).
detailed_placement
check_placement -verbose
global_connect
report_eco "placed"
write_db $build_dir/eco_place.odb
