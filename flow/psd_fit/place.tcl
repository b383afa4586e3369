# ============================================================================
# place.tcl
# Fit partition detailed placement and timing report
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/place_global.odb
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

source $::env(RULES_DIR)/padding.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The fences keep each unit in its band, at the cost of long nets between
# units, so setup is repaired here, ahead of the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 2000 -verbose
remove_rebuffer_chains
estimate_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3        >> $report
foreach group {clk_core clk_fit asynchronous} {
  report_checks -path_delay max -scenes slow -path_group $group -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format end > $build_dir/place_endpoints.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_db $build_dir/place.odb
