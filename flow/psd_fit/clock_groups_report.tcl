# ============================================================================
# clock_groups_report.tcl
# Routed partition clock arrival by gate group
# ============================================================================

# One corner a session, on the corner's extraction, without derate: the
# late and early columns then differ only by the rising edge's spread at
# the same corner. The report fails while any two clock pins lie more than
# the window apart or the latest is after the partition's insertion budget.
set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set window    0.30
set budget    3.9

read_db $build_dir/final.odb
set block [ord::get_db_block]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]] {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef $build_dir/final_$corner.spef
if {![file exists $spef]} {
  error "no extraction $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

source $flow_dir/clock_groups.tcl
set rows [clock_group_arrivals]
set text [report_clock_groups $rows "Register clocks by group, $corner corner, extracted, without derate" {late early}]
set arrivals [lmap row $rows {lindex $row 2}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest   [tcl::mathfunc::max {*}$arrivals]
set spread   [expr {$latest - $earliest}]
set verdict  [expr {$spread <= $window && ($corner ne "slow" || $latest <= $budget) ? "pass" : "FAIL"}]
append text [format "\nclock groups %s: %s, spread %.3f ns (window %.2f), latest %.3f ns (budget %.1f at slow)" \
  $corner $verdict $spread $window $latest $budget]
set file [open $build_dir/clock_groups_$corner.rpt w]
puts $file $text
close $file
puts $text
if {$verdict ne "pass"} {
  exit 1
}
