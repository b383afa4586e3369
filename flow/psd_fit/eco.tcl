# ============================================================================
# eco.tcl
# Fit partition timing and electrical ECO on the routed database
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/route.odb
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set clock_slew 0.150
set_max_transition $clock_slew -clock_path [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction reorders the routed wires, and the router then stops on them
# (DRT-1010, a diagonal step) when it reads them back. The routed database
# is therefore extracted in a session of its own, and this one reads the
# result.
proc read_extraction {db name} {
  set ::env(EXTRACT_DB)     $db
  set ::env(EXTRACT_PREFIX) $::build_dir/$name
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $::flow_dir/psd_fit/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/${name}_$corner.spef
  }
}

set report $build_dir/eco_timing.rpt
proc report_eco {title} {
  set file [open $::report a]
  puts $file "==== $title"
  close $file
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      >> $::report
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      >> $::report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::report
  puts "eco $title:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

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
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion_eco.rpt -verbose

set violations [route_in_detail eco]
puts "eco detailed route: $violations violations"

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

report_design_area
write_db $build_dir/eco.odb
read_extraction $build_dir/eco.odb eco_after
report_eco "after"
if {$violations > 0} {
  error "eco route ended with $violations violations, see $build_dir/eco_drc.rpt"
}
