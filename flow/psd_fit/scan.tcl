# ============================================================================
# scan.tcl
# Scan flops and clock-gate test enables
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/floorplan.odb
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
source $flow_dir/libraries.tcl
read_sdc $::env(SDC_FILE)

source $flow_dir/scan_swap.tcl

write_db $build_dir/scan.odb
