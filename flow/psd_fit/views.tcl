# ============================================================================
# views.tcl
# Fit partition abstract, timing views, netlist and parasitics
# ============================================================================

# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold at the top.
set corner    $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/final.odb
set block [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![info exists read([$master getName])]} {
    read_liberty $sram_dir/lib/[$master getName]_$sram_corner.lib
    set read([$master getName]) 1
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal. Its minimum and maximum rule sets
# lie about 12% either side in capacitance, which the fast and slow views take.
set spread [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor $spread -gndc_factor $spread
write_spef $build_dir/final_$corner.spef
read_spef $build_dir/final_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# timing_views leaves the driving cell off the clock ports, where the view
# would otherwise count it into every arc.
set timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The views are written in the functional mode's state of scan_mode. With
# scan_mode free, the raw reset's arc from rst_core_n took in the bypass
# mux of the reset synchroniser and the whole reset tree behind it, and the
# view asked the top for 4.0 ns of setup at that pin, where the functional
# path ends at the synchroniser's first stage (slack 3.96 ns inside). In
# shift, scan_mode is 1 and the tester holds the raw reset static, so the
# top does not time it through the bypass. scan_en stays free, so that the
# views keep the scan inputs' arcs for the top's shift mode.
set_case_analysis 0 [get_ports scan_mode]

set report $build_dir/views_$corner.rpt
report_clock_latency -digits 3 > $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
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

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# The netlists and the abstract are the same at every corner, so the slow
# session writes them
if {$corner eq "slow"} {
  set fill [lmap master [get_lib_cells sg13g2_fill_*] {get_name $master}]
  write_verilog -remove_cells $fill $build_dir/final.v
  write_verilog -remove_cells $fill -include_pwr_gnd $build_dir/final_pg.v

  # TopMetal1 holds only the supply straps, which are the partition's pins, as
  # in the placed abstract. Their wires and vias leave this session's copy, so
  # that the abstract obstructs Metal1 to Metal5 and the top can draw its
  # straps over the pins.
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] eq "TopMetal1"} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
