# ============================================================================
# cts.tcl
# Fit partition clock trees and post-tree repair
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/place.odb
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would hang each SRAM on the clock gates' branch and pad it
# with delay buffers. The SRAMs leave the tree here and are tapped after it,
# ahead of their own read registers.
set sram_clocks [list]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Branches run on Metal4 and Metal5, whose wires have a quarter of the
# resistance of the lower layers, so the builder plans them with that RC.
# The kit's Liberty allows a fanout of 8 on every net, clock nets too, so
# clusters hold 8 sinks at most. The builder finds no layout for its dummy
# loads with two corners loaded (CTS-0118), so it balances without them.
# Its double-spaced rule on 461 clock nets made the global router drop the
# rule net by net, with a full set of congestion passes each (GRT-0273), so
# the branches take the default rule. Sign-off holds clock pins to 150 ps
# of slew at the typical corner. The flow holds them to it at the slow
# corner, which leaves room for the routed wires.
set clock_slew 0.150
set_max_transition $clock_slew -clock_path [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4
repair_clock_inverters
clock_tree_synthesis \
  -buf_list                      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                      sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  60 \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers      200 \
  -dont_use_dummy_load \
  -apply_ndr                     none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------

# Each SRAM is clocked from the branch of the register that takes its read
# data, a tenth of a nanosecond (slow corner) ahead of that register, which
# keeps it inside the partition's 0.30 ns window of register clocks. The
# read path (5.3 ns from clock to data) gains the lead.
proc latest_rise {pin} {
  # Clock pins get their arrivals only from a full search
  worst_slack -max
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return $latest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $flow_dir/clock_groups.tcl
set lead [expr {$::clock_sram_lead * 1e-9}]
foreach iterm $sram_clocks {
  set sram [sta::find_instance [[$iterm getInst] getName]]

  # Register behind the first read data pin, past any buffer
  set data [lindex [get_pins -of_objects $sram -filter "direction == output"] 0]
  set pin "NULL"
  while {$pin eq "NULL"} {
    set load [lindex [sta::net_load_pins [$data net]] 0]
    set pin [[$load instance] find_pin CLK]
    set data [lindex [get_pins -of_objects [$load instance] -filter "direction == output"] 0]
  }
  set target [expr {[latest_rise $pin] - $lead}]

  # Up the register's branch to the last net that is early enough and has
  # room for one more load
  while {1} {
    set net [$pin net]
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {[$driver is_top_level_port]} break
    if {[latest_rise $driver] <= $target && [llength [sta::net_load_pins $net]] < 8} break
    set clock_input ""
    foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        set clock_input $input
      }
    }
    if {$clock_input eq ""} {
      error "no clock input on [get_full_name [$driver instance]]"
    }
    set pin $clock_input
  }
  $iterm connect [sta::sta_to_db_net $net]
  puts "SRAM [[$iterm getInst] getName] clocked from [get_full_name $net]"
}

# ----------------------------------------------------------------------------
# Clock fanout and slew
# ----------------------------------------------------------------------------

# With buffers 200 um apart, the H-trees of small gated nets get no buffer
# at their inner branch points, and the root buffer drove 16 leaf buffers.
# Buffers 100 um apart cured that, but added 0.4 ns of latency and 200
# buffers to every tree, so the few drivers over the limit are split here.
estimate_parasitics -placement
split_clock_fanout 8
estimate_parasitics -placement
size_clock_buffers $clock_slew

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# clk_core passes the root clock gates and reaches the ingest band, so its
# registers see about 1 ns more latency than those of clk_fit. Every copy
# between the clocks would take that as hold padding. The earlier clock's
# root is delayed by the difference of the median register latencies (slow
# corner), with a buffer chain at its port.
proc median_latency {clock} {
  set latencies [list]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend latencies [latest_rise $pin]
  }
  set latencies [lsort -real $latencies]
  return [lindex $latencies [expr {[llength $latencies] / 2}]]
}

proc report_median_latency {step} {
  set core [median_latency clk_core]
  set fit  [median_latency clk_fit]
  puts [format "clock balance %s: median latency clk_core %.3f ns, clk_fit %.3f ns, difference %.3f ns" \
    $step [expr {$core * 1e9}] [expr {$fit * 1e9}] [expr {($core - $fit) * 1e9}]]
  return [list $core $fit]
}

estimate_parasitics -placement
lassign [report_median_latency "before"] core_latency fit_latency
set early [expr {$core_latency < $fit_latency ? "clk_core" : "clk_fit"}]
set gap [expr {abs($core_latency - $fit_latency)}]

set port [$block findBTerm $early]
set port_net [$port getNet]
set root_pin [sta_pin [lindex [$port_net getITerms] 0]]
set base [latest_rise $root_pin]

set dbu [$block getDbUnitsPerMicron]
set core_area [$block getCoreArea]
set port_box [$port getBBox]
set chain_x [expr {min(max([$port_box xCenter], [$core_area xMin]), [$core_area xMax]) / double($dbu)}]
set chain_y [expr {min(max([$port_box yCenter], [$core_area yMin]), [$core_area yMax]) / double($dbu)}]

# Stage delay is measured on the first buffer, and the chain is topped up
# until the median gap is within half a stage
set chain 0
set added 0.0
set stage 0.0
while {$chain < 40} {
  set needed [expr {$stage > 0 ? int(round(($gap - $added) / $stage)) : 1}]
  if {$needed < 1} break
  for {set i 0} {$i < $needed} {incr i} {
    set loads [lmap iterm [$port_net getITerms] {sta_pin $iterm}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $chain_x $chain_y] \
      -buffer_name ${early}_delay_$chain -net_name ${early}_delay_net_$chain
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    [[$buffer getFirstOutput] getNet] setSigType CLOCK
    incr chain
  }
  estimate_parasitics -placement
  set now [expr {[latest_rise $root_pin] - $base}]
  set stage [expr {($now - $added) / $needed}]
  set added $now
}
puts [format "clock balance: %d buffers ahead of the %s tree, %.3f ns added" $chain $early [expr {$added * 1e9}]]
report_median_latency "after"

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The builder balances neither the gated branches against each other nor
# the registers that it hangs on inner branch nets: at the slow corner
# the register clocks of run R46 spread from 3.373 ns (the active set's
# local gates) to 3.850 ns (the lower window SRAM's wrapper) on the routed
# wires. Each leaf, each register on an inner net and each SRAM is brought
# to the window of the latest leaves here, and again in the ECO stage on
# the extracted wires.
estimate_parasitics -placement
set report_groups [open $build_dir/cts_groups.rpt w]
puts $report_groups [report_clock_groups [clock_group_arrivals] "Register clocks by group before the leaf balance (placement estimates)"]
move_sram_clocks
balance_clock_leaves $::clock_balance_tolerance $::clock_sram_lead $::clock_balance_buffer -placement
estimate_parasitics -placement
puts $report_groups [report_clock_groups [clock_group_arrivals] "Register clocks by group after the leaf balance (placement estimates)"]
close $report_groups

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The SDC places every port delay at the mean register arrival, which it
# measures only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_max_transition $clock_slew -clock_path [all_clocks]
estimate_parasitics -placement

set report $build_dir/cts_timing.rpt
report_clock_latency -scenes slow -digits 3  > $report
report_clock_latency -scenes fast -digits 3 >> $report
report_clock_skew -setup -scenes slow -digits 3 >> $report
report_clock_skew -hold  -scenes fast -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3         >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3         >> $report

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

source $::env(RULES_DIR)/padding.tcl
repair_design -slew_margin 25 -cap_margin 25

# Setup repair stops after 500 moves, because it otherwise spends hours on
# paths that only a pipeline stage in the RTL can mend.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 500 -verbose
remove_rebuffer_chains
estimate_parasitics -placement

# Hold repair keeps 0.05 ns of setup slack on every path it lengthens, so
# that no delay cell lands on a net that a setup-critical path shares.
# Endpoints that it leaves get a delay cell in front of their own pin.
repair_timing -hold -hold_margin 0.10 -setup_margin 0.05 -verbose
repair_hold_at_capture 0.10 0.05
report_worst_slack -max -digits 3
report_tns -max -digits 3
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 3 >> $report
}
report_clock_skew -setup -scenes slow -digits 3 >> $report
report_clock_skew -hold  -scenes fast -digits 3 >> $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $build_dir/cts.odb
