# ============================================================================
# finish.tcl
# Fit partition fill, final database and GDS
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/eco3.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Antenna nets left by the ECO
# ----------------------------------------------------------------------------

# A diode beside each gate pin that the last pass's antenna rounds left
# above the rule, with its net routed again (flow/antenna_fix.tcl)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source $::env(RULES_DIR)/padding.tcl
source $flow_dir/psd_fit/route_settings.tcl
source $flow_dir/antenna_fix.tcl
set antenna_left [fix_left_antennas finish]
if {$antenna_left > 0} {
  error "finish: $antenna_left antenna nets left, see $build_dir/finish_antennas_left.rpt"
}

# Each input port must share its wire on the layers up to its pin layer with
# a diode, whatever wire the top draws to it (flow/diode_join.tcl). The
# clocks of the constraints tell the clock ports, which take none.
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
read_sdc $::env(SDC_FILE)
source $flow_dir/diode_join.tcl
lassign [mend_diode_joins finish 1 {} 2 0] unjoined violations
if {$violations > 0} {
  error "finish: the diode joins' route ended with $violations violations"
}
if {$unjoined > 0} {
  error "finish: $unjoined input ports have no diode joined below their pin layer"
}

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
# routing obstructions, not layout, so the DEF for the stream leaves them out.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/final.def

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach sram $srams {
  lappend lef_files $sram_dir/lef/$sram.lef
  lappend gds_files $sram_dir/gds/$sram.gds
}

exec klayout -zz -r $flow_dir/stream.py \
  -rd design=[$block getName] \
  -rd def_file=$build_dir/final.def \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd tech_file=$platform_dir/sg13g2.lyt \
  -rd layer_map=$platform_dir/sg13g2.map \
  -rd layer_properties=$platform_dir/sg13g2.lyp \
  -rd gds_file=$build_dir/final.gds \
  -rd png_file=$build_dir/final.png \
  >@ stdout 2>@ stderr
