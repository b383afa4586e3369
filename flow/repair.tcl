# ============================================================================
# repair.tcl
# Removal of rebuffer chains after setup repair
# ============================================================================

# Setup repair strings dozens of rebuffer cells in a row on a few paths (40
# on the Cholesky square-root step, 4.7 ns) and then fails on them. Every
# rebuffer cell driven by another one goes again, which leaves the first of
# each chain. The cells are passed as objects, because a name with an
# escaped bracket matches nothing, and remove_buffers with no match would
# strip every buffer of the design.
proc remove_rebuffer_chains {} {
  set chained [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]} {
      set cell [get_cells -quiet [$inst getName]]
      if {$cell eq ""} {
        error "rebuffer [$inst getName] not found by name"
      }
      lappend chained $cell
    }
  }
  puts "rebuffer chains: [llength $chained] chained cells removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}
