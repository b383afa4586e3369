# ============================================================================
# views.tcl
# Fit partition abstract, timing views, netlist and parasitics
# ============================================================================

# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold at the top.
set corner    $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Early views come from the global route, for the top's floorplan before
# the partition is routed, and go to a folder of their own
set stage     [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "final"}]
set views_dir [expr {$stage eq "final" ? $build_dir : "$build_dir/early"}]
file mkdir $views_dir

read_db $build_dir/$stage.odb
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
if {$stage eq "final"} {
  set spread [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -cc_factor $spread -gndc_factor $spread
  write_spef $build_dir/final_$corner.spef
  read_spef $build_dir/final_$corner.spef
} else {
  source [file join [file dirname [info script]] .. wire_rc.tcl]
  read_guides $build_dir/route.guide
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# timing_views leaves the driving cell off the clock ports, where the view
# would otherwise count it into every arc.
set timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The views are written in the functional mode's state of scan_mode, which
# holds the synchronised reset inactive in scan. Before the reset change
# after the closure freeze, scan_mode selected the raw reset onto the tree,
# and with scan_mode free the view asked the top for 4.0 ns of setup at
# rst_core_n. scan_en stays free, so that the views keep the scan inputs'
# arcs for the top's shift mode.
set_case_analysis 0 [get_ports scan_mode]

set report $views_dir/views_$corner.rpt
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

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Register clock latency
# ----------------------------------------------------------------------------

# write_timing_model gives each clock pin the range of every clock pin behind
# it. That includes the SRAMs, whose clocks are taken early on purpose, and
# the top balanced its registers to the latest arrival, 0.34 ns above the
# partition registers' median (run R10). The view takes the registers' own
# nominal range instead, edge by edge, as the flat clock script measures it.
foreach side {-early -late} {
  set_timing_derate $side 1.0 -cell_delay
  set_timing_derate $side 1.0 -net_delay
}

# Falling arrivals count from the clock's falling edge at half the period
foreach clock {clk_core clk_fit} {
  set half($clock) [expr {[get_property [get_clocks $clock] period] / 2.0}]
}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} continue
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) (\S)} [$path tag] match clock mark]} continue
        if {$mark ne [dict get {rise ^ fall v} $edge]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$edge eq "fall"} {
          set time [expr {$time - $half($clock)}]
        }
        if {![info exists latest($clock,$edge)] || $time > $latest($clock,$edge)} {
          set latest($clock,$edge) $time
        }
        if {![info exists earliest($clock,$edge)] || $time < $earliest($clock,$edge)} {
          set earliest($clock,$edge) $time
        }
      }
      $paths finish
    }
  }
}

set file [open $views_dir/${design}_$corner.lib]
set view [read $file]
close $file
set file [open $report a]
foreach clock {clk_core clk_fit} {
  set start [string first "pin(\"$clock\")" $view]
  set end   [string first "pin(" $view [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    error "no pin $clock in the $corner view"
  }
  set text [string range $view $start [expr {$end - 1}]]
  foreach type {min_clock_tree_path max_clock_tree_path} table {earliest latest} {
    foreach edge {rise fall} {
      if {![info exists ${table}($clock,$edge)]} {
        error "no register behind $clock on the $edge edge"
      }
      set value [format %.5f [set ${table}($clock,$edge)]]
      set pattern {(timing_type : TYPE;\s*(?:cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*)?cell_EDGE\(scalar\) \{\s*values\(")[^"]*}
      set pattern [string map [list TYPE $type EDGE $edge] $pattern]
      if {[regsub $pattern $text "\\1$value" text] != 1} {
        error "no $type $edge table for $clock in the $corner view"
      }
    }
  }
  set view [string replace $view $start [expr {$end - 1}] $text]
  puts $file [format "register clock latency %-8s rise %.3f to %.3f ns, fall %.3f to %.3f ns" $clock \
    $earliest($clock,rise) $latest($clock,rise) $earliest($clock,fall) $latest($clock,fall)]
}
close $file
set file [open $views_dir/${design}_$corner.lib w]
puts -nonewline $file $view
close $file

# The netlists and the abstract are the same at every corner, so the slow
# session writes them
if {$corner eq "slow" && $stage eq "final"} {
  set fill [lmap master [get_lib_cells sg13g2_fill_*] {get_name $master}]
  write_verilog -remove_cells $fill $build_dir/final.v
  write_verilog -remove_cells $fill -include_pwr_gnd $build_dir/final_pg.v
}
if {$corner eq "slow"} {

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
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
