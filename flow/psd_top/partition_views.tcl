# ============================================================================
# partition_views.tcl
# Timing views of the fit partition
# ============================================================================

# FIT_VIEWS picks the routed partition's views (final) or, until they
# exist, those written from its placed database (placed). A placed corner
# without a view leaves the partition a black box there, with a message.
set fit_views $::env(FIT_VIEWS)
set fit_view_name [dict get {placed psd_fit_placed final psd_fit} $fit_views]
foreach corner {slow fast} {
  set view $::env(FIT_DIR)/${fit_view_name}_$corner.lib
  if {[file readable $view]} {
    read_liberty -corner $corner $view
  } elseif {$fit_views eq "final"} {
    error "partition view $view missing"
  } else {
    puts "partition view $view missing, psd_fit is a black box at the $corner corner"
  }
}
