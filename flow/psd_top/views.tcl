# ============================================================================
# views.tcl
# Top parasitics, timing report and views per corner
# ============================================================================

# One corner a session, as the partition's views are written and as
# sign-off times each corner
set corner    $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib

set fit_view $::env(FIT_DIR)/[dict get {placed psd_fit_placed final psd_fit} $::env(FIT_VIEWS)]_$corner.lib
if {[file readable $fit_view]} {
  read_liberty $fit_view
} elseif {$::env(FIT_VIEWS) eq "final"} {
  error "partition view $fit_view missing"
} else {
  puts "partition view $fit_view missing, psd_fit is a black box at the $corner corner"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal. Its minimum and maximum rule sets
# lie about 12% either side in capacitance, which the fast and slow corners
# take. The partition pins appear as u_fitN:PIN, so that each partition's
# own SPEF can be read beside this one with -path.
set spread [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor $spread -gndc_factor $spread
write_spef $build_dir/final_$corner.spef
read_spef $build_dir/final_$corner.spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# timing_views leaves the driving cell off the clock ports, where the view
# would otherwise count it into every arc. The flow's stages keep it.
set timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report $build_dir/views_$corner.rpt
report_clock_latency -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The chip's timing view of the top, in the functional state of scan_mode
# as the partition's views are
set_case_analysis 0 [get_ports scan_mode]
write_timing_model -library_name psd_top_$corner -cell_name psd_top $build_dir/psd_top_$corner.lib

# The partitions stay instances of psd_fit, whose own netlist is linked
# under them. The netlists and the abstract are the same at every corner, so
# the slow session writes them.
if {$corner eq "slow"} {
  set fill [lmap master [get_lib_cells sg13g2_fill_*] {get_name $master}]
  write_verilog -remove_cells $fill $build_dir/final.v
  write_verilog -remove_cells $fill -include_pwr_gnd $build_dir/final_pg.v
  write_abstract_lef -bloat_occupied_layers $build_dir/psd_top.lef
}
