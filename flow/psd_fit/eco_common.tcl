# ============================================================================
# eco_common.tcl
# Fit partition ECO session: views, constraints, extraction and reports
# ============================================================================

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
