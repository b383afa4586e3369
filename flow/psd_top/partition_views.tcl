# ============================================================================
# partition_views.tcl
# Placed timing views of the fit partition
# ============================================================================

# Until the partition is routed, the top is timed against views written
# from its placed database. A corner without a view leaves the partition
# a black box there.
foreach corner {slow fast} {
  set view $::env(FIT_DIR)/psd_fit_placed_$corner.lib
  if {[file readable $view]} {
    read_liberty -corner $corner $view
  } else {
    puts "partition view $view missing, psd_fit is a black box at the $corner corner"
  }
}
