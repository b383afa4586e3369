# ============================================================================
# extract.tcl
# Slow and fast parasitics of a routed database
# ============================================================================

set_thread_count $::env(NUM_CORES)
read_db $::env(EXTRACT_DB)

# As for the views: the kit's nominal rules, with the capacitance of the
# slow and fast rule sets about 12% either side
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_process_corner -ext_model_index 0 X
foreach {corner spread} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -cc_factor $spread -gndc_factor $spread
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
