# ============================================================================
# eco.tcl
# Fit partition ECO on the routed database
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# A second pass (ECO_PASS=2) starts from the first one's database. In run
# R47 the first pass left setup at -0.136 ns on a control port input whose
# path held a 0.72 ns hold cell from the tree stage, and register clocks
# 0.48 ns apart at slow behind chains that it had timed without wires.
# A third pass repairs timing alone, with the clock tree as the second one
# left it: each leaf balance had added about 1,800 chain buffers, timed
# without wires, and the second pass ended at -0.097 ns of setup and
# -0.045 ns of hold on the extracted wires.
set eco_pass   [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_input  [dict get {1 route.odb 2 eco.odb 3 eco2.odb} $eco_pass]
set eco_output [dict get {1 eco.odb 2 eco2.odb 3 eco3.odb} $eco_pass]
set eco_name   [file rootname $eco_output]
read_db $build_dir/$eco_input
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
source $flow_dir/psd_fit/route_settings.tcl

# ----------------------------------------------------------------------------
# Edits and placement
# ----------------------------------------------------------------------------

# Routing the touched nets took 0.09 ns of hold from a scan input at the
# fast corner (run R13f), which a wider margin covers in part. A tenth of
# each electrical limit in hand meets them at sign-off (runs R20b, R24).
# The second pass takes out the hold cells on failing setup paths, and
# hold repair then gives their endpoints what they need. The
# nets that the repairs make are timed on their placement estimates, as in
# the top's ECO. Timed without wires, the repair of run R46 read -0.224 ns
# where the extraction after routing read -0.525 ns.
set hold_margin       0.06
set setup_margin      0.02
set electrical_margin 10
set free_setup_paths  [expr {$eco_pass > 1}]
set move_resized_cells 0
set estimate_new_nets 1
set setup_case   {}
set lift_clock_buffers 1

# ----------------------------------------------------------------------------
# Balance of the two clocks on the extracted wires
# ----------------------------------------------------------------------------

# The tree stage delays the earlier clock with a chain of buffers at its
# port until the median register latencies of clk_core and clk_fit meet.
# It measured them with the constraints' driving cell on the clock ports,
# which the top's trunk drivers replace: that cell takes about 0.37 ns to
# drive clk_core's pin net and 0.05 ns to drive clk_fit's one buffer, and
# behind the pins, as the timing views and the top see them, the extracted
# medians lay 0.30 ns apart at the slow corner (2.548 ns clk_core, 2.852 ns
# clk_fit, run R32), two stages of the chain. Here each median is measured
# at nominal delay from the earliest load of the clock's port net, which
# leaves the driving cell out, and the chain gives up the stages, measured
# on its last buffer, that bring the two closest; the repair that follows
# mends the crossings' hold.
proc median_latency {clock} {
  set arrivals [list]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set port [[ord::get_db_block] findBTerm $clock]
  set entry [tcl::mathfunc::min {*}[lmap iterm [[$port getNet] getITerms] {
    get_property [sta_pin $iterm] arrival_max_rise
  }]]
  return [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $entry}]
}

proc balance_clock {} {
  set block [ord::get_db_block]
  foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
  }
  sta::worst_slack_cmd max
  set core [median_latency clk_core]
  set fit  [median_latency clk_fit]
  set late [expr {$core > $fit ? "clk_core" : "clk_fit"}]
  set chain [lsort -dictionary [lmap inst [$block getInsts] {
    if {![regexp "^${late}_delay_\\d+$" [$inst getName]]} continue
    $inst getName
  }]]
  if {[llength $chain] == 0} {
    puts [format "clock balance: medians behind the pins clk_core %.3f ns, clk_fit %.3f ns; no chain ahead of %s" \
      $core $fit $late]
  } else {
    set last  [$block findInst [lindex $chain end]]
    set stage [expr {[get_property [sta_pin [$last getFirstOutput]] arrival_max_rise] - \
      [get_property [sta_pin [$last findITerm A]] arrival_max_rise]}]
    set count [expr {min([llength $chain], int(round(abs($core - $fit) / $stage)))}]
    puts [format "clock balance: medians behind the pins clk_core %.3f ns, clk_fit %.3f ns; %d of %d %s chain stages of %.3f ns removed" \
      $core $fit $count [llength $chain] $late $stage]
    if {$count > 0} {
      remove_buffers {*}[lmap name [lrange $chain end-[expr {$count - 1}] end] {get_cells $name}]
    }
  }

  # The constraints' derates again
  read_sdc $::env(SDC_FILE)
  set_max_transition $::clock_slew -clock_path [all_clocks]
}

# Every leaf again on the extracted wires, once the far sinks and the sink
# buffers have moved, its new nets timed without wires until they are
# routed
proc balance_clock_groups {} {
  move_sram_clocks
  if {$::eco_pass > 2} {
    return
  }
  set report [open $::build_dir/${::eco_name}_groups.rpt w]
  puts $report [report_clock_groups [clock_group_arrivals] "Register clocks by group before the ECO's leaf balance (extracted)"]
  balance_clock_leaves $::clock_balance_tolerance $::clock_sram_lead $::clock_balance_buffer ""
  puts $report [report_clock_groups [clock_group_arrivals] "Register clocks by group after the ECO's leaf balance (new nets without wires)"]
  close $report
  read_sdc $::env(SDC_FILE)
  set_max_transition $::clock_slew -clock_path [all_clocks]
}

source $flow_dir/clock_groups.tcl
source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set violations [route_in_detail $eco_name]

# Nets left with violations are routed anew, in a session of their own on
# the written database (flow/psd_fit/eco_reroute.tcl): rerouted in this
# session after its earlier detailed routes, the router crashed (signal 11,
# run R46).
if {$violations > 0} {
  write_db $build_dir/$eco_output
  set ::env(REROUTE_NAME) $eco_name
  set ::env(REROUTE_DB)   $build_dir/$eco_output
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $flow_dir/psd_fit/eco_reroute.tcl >@ stdout 2>@ stderr
  set file [open $build_dir/${eco_name}_reroute.txt]
  set violations [string trim [read $file]]
  close $file
  write_eco $violations 1
} else {
  write_eco $violations
}

