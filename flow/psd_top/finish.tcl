# ============================================================================
# finish.tcl
# Top fill, final database and merged GDS
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/eco.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
report_design_area

write_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The reserved Metal5 tracks stay in final.odb for the track report. They are
# routing obstructions, not layout, so the DEF for the stream leaves them out,
# and the pin gap keep-outs too.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $build_dir/final.def

# The partition's layout is its own routed GDS, merged in after the kit's
# cells and the readout SRAMs
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set fit_view   [dict get {placed psd_fit_placed final psd_fit} $::env(FIT_VIEWS)]
set fit_dir      [file normalize $::env(FIT_DIR)]
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $fit_dir/$fit_view.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds]
set partition_gds $fit_dir/final.gds
if {![file readable $partition_gds]} {
  error "partition layout $partition_gds missing"
}

exec klayout -zz -r $flow_dir/stream.py \
  -rd design=[$block getName] \
  -rd def_file=$build_dir/final.def \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd partition_gds=$partition_gds \
  -rd tech_file=$platform_dir/sg13g2.lyt \
  -rd layer_map=$platform_dir/sg13g2.map \
  -rd gds_file=$build_dir/final.gds \
  >@ stdout 2>@ stderr
