# ============================================================================
# cts.tcl
# Top clock trees below the trunks, balance and repair
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/trunk.odb
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# The rule script finds the trunk nets and gives them the double-spaced
# rule. They and the cells that drive them stay as trunk.tcl built them, so
# neither the tree builder nor repair touches them.
source $::env(RULES_DIR)/trunk.tcl
foreach net $trunk_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Own clock nets
# ----------------------------------------------------------------------------

# A clock cell goes ahead of the given input pins, in the root row beside
# the core leaf buffer
set core_leaf [$block findInst clock_core_leaf]
proc add_ahead {name master iterms} {
  set block [ord::get_db_block]
  set input [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}[$::core_leaf getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# The merge and FIFO write gate and the core gate of the top's own
# registers drive the largest gated trees, whose local gates add a level,
# so they lie well behind the registers on the free clock. Both gates keep
# the leaf net to themselves, and the free registers hang on a buffer of
# their own, so that each group can be delayed on its own.
set leaf_net   [[$core_leaf findITerm X] getNet]
set merge_gate [$block findInst u_clocks/u_gate_merge/u_gate]
set core_gate  [$block findInst u_clocks/u_gate_core/u_gate]
set loads [lmap iterm [$leaf_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in [list $merge_gate $core_gate]} continue
  set iterm
}]
set core_rest [add_ahead clock_core_rest sg13g2_buf_16 $loads]

# Every net below the leaf and the clk_link and clk_apb ports, through the
# root and local clock gates. The tree builder buffers only the nets that
# it is given, so each gated net is listed. The core registers are kept in
# three groups, behind the merge gate, behind the core gate and the rest,
# without the SRAMs, whose clocks are not balanced to the registers.
set own_nets [list]
set pending [list [list $leaf_net ""] \
  [list [[$block findBTerm clk_link] getNet] ""] [list [[$block findBTerm clk_apb] getNet] ""]]
dict set core_sinks merge {}
dict set core_sinks gated {}
dict set core_sinks rest  {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net group
  set pending [lrange $pending 1 end]
  if {$net in $trunk_nets || $net in $own_nets} continue
  lappend own_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
    if {$inst eq $merge_gate} {
      lappend pending [list [$output getNet] merge]
    } elseif {$inst eq $core_gate} {
      lappend pending [list [$output getNet] gated]
    } elseif {$inst eq $core_rest} {
      lappend pending [list [$output getNet] rest]
    } elseif {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend pending [list [$output getNet] $group]
    } elseif {$group ne "" && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      dict lappend core_sinks $group "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "own clock nets: [llength $own_nets], core registers: behind the merge gate\
  [llength [dict get $core_sinks merge]], behind the core gate [llength [dict get $core_sinks gated]],\
  the rest [llength [dict get $core_sinks rest]]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8 on clock nets too, so clusters hold
# 8 sinks at most. The builder finds no layout for its dummy loads with two
# corners loaded (CTS-0118), so it balances without them. The trunks alone
# carry the double-spaced rule, because the global router drops the rule
# net by net on hundreds of tree nets (GRT-0273).
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
  -clk_nets                      [lmap net $own_nets {$net getName}] \
  -buf_list                      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                      sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  60 \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers      200 \
  -dont_use_dummy_load \
  -apply_ndr                     none

# The builder's top levels can drive 16 branches, twice the kit's fanout
# limit. Such a net's loads are split by position into groups of 8, each
# behind a buffer of its own, so every branch of the net gains the same
# stage.
proc split_fanout {net} {
  set block [ord::get_db_block]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    list [lindex [[$iterm getInst] getLocation] 0] $iterm
  }]
  if {[llength $loads] <= 8} {
    return 0
  }
  set loads [lsort -integer -index 0 $loads]
  set groups 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lmap entry [lrange $loads $first [expr {$first + 7}]] {lindex $entry 1}]
    set x [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]]] / [llength $group])}]
    set name clock_split_[$net getId]_$groups
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr groups
  }
  return $groups
}

set pending [list $leaf_net [[$block findBTerm clk_link] getNet] [[$block findBTerm clk_apb] getNet]]
set seen [list]
set split 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net in $trunk_nets || $net in $seen} continue
  lappend seen $net
  incr split [split_fanout $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "fanout split: $split buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Balance to the partitions
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each group of core registers is delayed at its entry until its latest
# register meets the partition registers' latest, at the slow and the fast
# corner, and the leaf balance below then brings every earlier leaf into
# the partitions' window.
# A delay cell slows down more from fast to slow than the trunks and the
# partitions' trees do, and a buffer somewhat less, so the mix that misses
# least at either corner is taken. Buffers go next to the entry and delay cells ahead of them. The
# steps are measured on trial cells, since the cell next to the entry sees
# a larger load than the others.
proc group_latency {sinks} {
  return [lmap scene {slow fast} {tcl::mathfunc::max {*}[lmap sink $sinks {pin_arrival $sink $scene}]}]
}

proc group_miss {sinks} {
  return [lmap target $::targets latency [group_latency $sinks] {expr {$target - $latency}}]
}

proc remove_ahead {pin} {
  set net  [$pin getNet]
  set cell [[lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getInst]
  set input [[$cell findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $pin connect $input
  estimate_parasitics -placement
}

proc step {sinks before} {
  estimate_parasitics -placement
  return [lmap latency [group_latency $sinks] earlier $before {expr {$latency - $earlier}}]
}

# Estimates against run R10's extraction: the trunks route on Metal5 at
# double spacing, and a nominal estimate with Metal5 wires put the partition
# pins 0.07 ns late, where Metal4 wires with the constraints' 5% derate put
# them 0.27 ns late. The top's own tree routes mostly on Metal4 among other
# wires, and its derated estimate with Metal4 wires came within 0.1 ns of
# its registers' extracted, nominal arrivals. So the partition registers are
# measured once the first way, and the top's registers the second way.
foreach side {-early -late} {
  set_timing_derate $side 1.0 -cell_delay
  set_timing_derate $side 1.0 -net_delay
}
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement
foreach scene {slow fast} {
  set ranges($scene) [concat {*}[partition_ranges $scene]]
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
set targets [lmap scene {slow fast} {tcl::mathfunc::max {*}$ranges($scene)}]
set partition_latest [lindex $targets 0]
set delays 0
foreach group {gated merge rest} \
    entry [list [$core_gate findITerm CLK] [$merge_gate findITerm CLK] [$core_rest findITerm A]] {
  # The free registers trade data mostly with those behind the core gate,
  # so they are delayed to that group's latest, not to the partitions'
  if {$group eq "rest"} {
    set targets [group_latency [dict get $core_sinks gated]]
  }
  set sinks [dict get $core_sinks $group]
  set start [group_latency $sinks]

  set trial [add_ahead clock_core_trial1 sg13g2_dlygate4sd3_1 [list $entry]]
  set delay_first [step $sinks $start]
  remove_ahead $entry
  set trial [add_ahead clock_core_trial1 sg13g2_buf_2 [list $entry]]
  set buffer_first [step $sinks $start]
  set after_first [group_latency $sinks]
  add_ahead clock_core_trial2 sg13g2_buf_2 [list [$trial findITerm A]]
  set buffer_next [step $sinks $after_first]
  remove_ahead [$trial findITerm A]
  add_ahead clock_core_trial2 sg13g2_dlygate4sd3_1 [list [$trial findITerm A]]
  set delay_next [step $sinks $after_first]
  remove_ahead [$trial findITerm A]
  remove_ahead $entry

  lassign [lmap target $targets latency $start {expr {$target - $latency}}] slow_miss fast_miss
  set best [list [expr {max(abs($slow_miss), abs($fast_miss))}] 0 0]
  for {set cells 0} {$cells <= 4} {incr cells} {
    for {set buffers 0} {$buffers <= 30} {incr buffers} {
      if {$buffers > 0} {
        set added [lmap first $buffer_first next $buffer_next delay $delay_next {
          expr {$first + ($buffers - 1) * $next + $cells * $delay}
        }]
      } elseif {$cells > 0} {
        set added [lmap first $delay_first delay $delay_next {expr {$first + ($cells - 1) * $delay}}]
      } else {
        set added {0.0 0.0}
      }
      set miss [expr {max(abs($slow_miss - [lindex $added 0]), abs($fast_miss - [lindex $added 1]))}]
      if {$miss < [lindex $best 0] - 0.005} {
        set best [list $miss $cells $buffers]
      }
    }
  }
  lassign $best miss cells buffers

  set head $entry
  for {set i 0} {$i < $buffers + $cells} {incr i} {
    incr delays
    set master [expr {$i < $buffers ? "sg13g2_buf_2" : "sg13g2_dlygate4sd3_1"}]
    set head [[add_ahead clock_core_delay$delays $master [list $head]] findITerm A]
  }
  estimate_parasitics -placement

  # One more buffer at the head while it brings both corners closer
  set miss [tcl::mathfunc::max {*}[lmap value [group_miss $sinks] {expr {abs($value)}}]]
  while {$buffers < 30} {
    incr delays
    set cell [add_ahead clock_core_delay$delays sg13g2_buf_2 [list $head]]
    estimate_parasitics -placement
    set next [tcl::mathfunc::max {*}[lmap value [group_miss $sinks] {expr {abs($value)}}]]
    if {$next >= $miss} {
      remove_ahead $head
      incr delays -1
      break
    }
    set head [$cell findITerm A]
    set miss $next
    incr buffers
  }
  puts [format "balance: %s registers %s ns, target %s ns; %d delay cells and %d buffers give %s ns" \
    $group [lmap value $start {format %.3f $value}] [lmap value $targets {format %.3f $value}] \
    $cells $buffers [lmap value [group_latency $sinks] {format %.3f $value}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The builder balances no local gate's branch against another below the
# root gates, and behind the merge gate the registers spread from 3.730 to
# 5.336 ns at the slow corner on a first tree of the fenced merge. Every
# leaf of the top's own core registers that is earlier than the partitions'
# latest less a tenth of a nanosecond gets a chain at its clock input, as
# the partition's leaves do (flow/clock_groups.tcl). The balance reads
# nominal delays, and the top's registers are judged on the derated
# estimate (above), so the target is taken back by the derate: a first
# run at the nominal target put every group of top registers 0.05 to
# 0.50 ns after the partitions' latest on the derated estimate.
source $flow_dir/repair.tcl
source $flow_dir/clock_groups.tcl
balance_clock_leaves $::clock_balance_tolerance "" $::clock_balance_buffer -placement clk_core \
  [expr {($partition_latest - 0.10) / 1.05}]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The SDC places every port delay at the mean register arrival, which it
# measures only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report $build_dir/cts_timing.rpt
report_clock_latency -scenes slow -digits 3  > $report
report_clock_latency -scenes fast -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3         >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3         >> $report

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired as the functional mode times it, as on the global
# route (global_route.tcl gives the reason), and hold with the test ports free
repair_design -slew_margin 20 -cap_margin 20
set test_ports [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 500 -verbose
unset_case_analysis $test_ports

# Hold is met even where setup still fails, because a setup miss is mended
# later and a hold miss is not. The margin is small, since the partition
# pins' hold times come from views with their own margin.
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set balance $build_dir/cts_balance.rpt
set file [open $balance w]
foreach scene {slow fast} {
  set all $ranges($scene)
  puts $file [format "%-5s partition registers              %6.3f %6.3f %6.3f ns" $scene \
    [tcl::mathfunc::min {*}$all] [middle $all] [tcl::mathfunc::max {*}$all]]
  foreach group {gated merge rest} {
    set arrivals [lmap sink [dict get $core_sinks $group] {pin_arrival $sink $scene}]
    puts $file [format "%-5s core registers, %-5s          %6.3f %6.3f %6.3f ns" $scene $group \
      [tcl::mathfunc::min {*}$arrivals] [middle $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    lappend all {*}$arrivals
  }
  puts $file [format "%-5s skew across both levels          %6.3f ns, estimated" $scene \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
puts $file "columns: earliest, middle, latest; clock cells added ahead of the groups: $delays"
close $file
puts [exec cat $balance]

foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 3 >> $report
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source $flow_dir/psd_top/mode_slack.tcl
report_mode_slack $report
report_design_area

write_db $build_dir/cts.odb
