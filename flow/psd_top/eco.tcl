# ============================================================================
# eco.tcl
# Top ECO on the routed database
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# One pass on the extracted wires of the routed database. Release 1.0 ran
# a second pass on the first one's result, because the first pass's route
# had left a fanout buffer at 339.6 fF against 300 fF (run R25), which it
# had timed without wires. The pass now times new nets on their placement
# estimates, and the second pass of run R37 stopped in its repair
# (RSZ-0074) on a net that it rebuilt from the loaded global routes.
set eco_input  route.odb
set eco_output eco.odb
set eco_name   eco
read_db $build_dir/$eco_input
set block [ord::get_db_block]
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
source $flow_dir/repair.tcl
source $::env(RULES_DIR)/trunk.tcl
source $flow_dir/psd_top/route_settings.tcl
source $flow_dir/detailed_route.tcl

# ----------------------------------------------------------------------------
# Edits and placement
# ----------------------------------------------------------------------------

# The trunks and their drivers are marked do-not-touch since the tree stage,
# so the edits leave them as they are. Setup is repaired in the functional
# mode's state of the test ports, as at global route. The touched nets'
# route took 0.08 ns of setup from a u_bridge read path that the repair
# had left at +0.015 ns (run R21). Sign-off times the slow corner with
# the extraction's capacitance times 1.12, and a fanout buffer that a tenth
# in hand had passed drove 339.6 fF there against 300 fF (run R25), so the
# electrical limits keep a fifth in hand. The top's rows have room to
# spare, and run R36's repair met a u_bridge read path at -1.011 ns with
# seven sizes, of which four found no room in place and went back, leaving
# it at -0.577 ns in sign-off, so a size without room moves its cell.
set hold_margin       0.05
set setup_margin      0.15
set electrical_margin 20
set free_setup_paths  1
set move_resized_cells 1
set estimate_new_nets  1
set setup_case   [get_ports {scan_en scan_mode}]
set lift_clock_buffers 1
# A delay cell held at its size was a load of a net that repair_design
# buffers (u_timebase/hold12137 on ts_frame[19])
set release_held_for_design 1

# ----------------------------------------------------------------------------
# Top registers against the partitions' on the extracted wires
# ----------------------------------------------------------------------------

# The tree stage balances each group of core registers to the middle of the
# partitions' on estimated wires. Extracted, the group behind the core gate
# came out 0.27 ns earlier than estimated, and its earliest registers
# (u_timebase, 3.395 ns at the slow corner) were the earliest of both
# levels, with the partitions' latest at 4.598 ns (run R32).
# Measured nominal at the slow corner, each group whose
# middle lies after the partitions' middle first gives up cells of the
# chain ahead of its entry (centre_groups). Then every leaf of core
# registers whose latest register arrives before a floor gets buffers ahead of
# its clock input, one at a time, until it reaches the floor, twelve at
# most. The floor is the partitions' earliest register, or their latest
# less leaf_window where that is later, which keeps 0.1 ns of the skew
# limit for the route of the new cells. Leaves that also clock an SRAM
# stay as they are.
set leaf_window 0.6
proc leaf_latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [get_property [sta_pin $iterm] clocks]] > 0} {
      return $iterm
    }
  }
  return "NULL"
}

# Core registers behind a group's entry, through buffers and clock gates
proc group_registers {entry registers} {
  set found [list]
  set seen  [dict create]
  set pending [list [[$entry getFirstOutput] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $registers $iterm]} {
        lappend found [dict get $registers $iterm]
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate|.*lgcp)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# The delay cells that the tree stage put ahead of a group's entry, the one
# next to the entry first
proc entry_chain {entry} {
  set chain [list]
  set input [clock_input $entry]
  while {$input ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_core_delay[0-9]+$} [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
  return $chain
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc middle_of {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# A group whose registers' middle lies later than the partitions' middle
# gives up cells of its entry chain from the head, each while the excess is
# at least half the cell's delay. The tree stage centred the groups on
# estimated wires, which put the registers behind the core gate 0.27 ns
# early once routed (run R32); run R34's tree put the free registers' group
# 0.5 ns after the partitions' middle on its own estimate.
proc centre_groups {middle registers} {
  foreach name {u_clocks/u_gate_merge/u_gate u_clocks/u_gate_core/u_gate clock_core_rest} {
    set entry [[ord::get_db_block] findInst $name]
    if {$entry eq "NULL"} {
      error "clock balance: no group entry $name"
    }
    set pins  [group_registers $entry $registers]
    if {[llength $pins] == 0} {
      error "clock balance: no core register behind $name"
    }
    set before [middle_of $pins]
    set excess [expr {$before - $middle}]
    set removed [list]
    foreach cell [lreverse [entry_chain $entry]] {
      set delay [expr {[arrival [$cell getFirstOutput]] - [arrival [$cell findITerm A]]}]
      if {$excess < $delay / 2.0} break
      lappend removed $cell
      set excess [expr {$excess - $delay}]
    }
    if {[llength $removed] > 0} {
      remove_buffers {*}[lmap cell $removed {get_cells [$cell getName]}]
      sta::worst_slack_cmd max
    }
    puts [format "clock balance: %d registers behind %s, middle %.3f ns against %.3f ns; %d chain cells removed, middle %.3f ns" \
      [llength $pins] $name $before $middle [llength $removed] [middle_of $pins]]
  }
}

# Nominal delays, and the partitions' earliest and latest register
proc nominal_ranges {} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
  }
  sta::worst_slack_cmd max
  set ranges [concat {*}[partition_ranges slow]]
  return [list [tcl::mathfunc::min {*}$ranges] [tcl::mathfunc::max {*}$ranges]]
}

proc balance_clock {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [nominal_ranges] earliest ceiling
  set registers [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set registers $iterm $pin
    }
  }
  centre_groups [expr {($earliest + $ceiling) / 2.0}] $registers
  set floor [expr {max($earliest, $ceiling - $::leaf_window)}]
  set leaves [dict create]
  set skipped [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set skipped $name 1
      continue
    }
    dict lappend leaves $name $pin
  }
  set arrivals [concat {*}[lmap {name pins} $leaves {lmap pin $pins {get_property $pin arrival_max_rise}}]]
  puts [format "clock balance before: top registers %.3f to %.3f ns, partition registers %.3f to %.3f ns (slow, nominal), floor %.3f ns" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $earliest $ceiling $floor]
  set delayed 0
  set buffers 0
  dict for {name pins} $leaves {
    if {[dict exists $skipped $name]} continue
    set latest [leaf_latest $pins]
    if {$latest >= $floor} continue
    set leaf  [$block findInst $name]
    set input [clock_input $leaf]
    if {$input eq "NULL" || [[$input getNet] isDoNotTouch]} continue
    lassign [$leaf getLocation] x y
    for {set i 0} {$i < 12 && $latest < $floor} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta_pin $input]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_leaf_delay_$buffers -net_name clock_leaf_delay_net_$buffers
      incr buffers
      set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
      set latest [leaf_latest $pins]
    }
    incr delayed
  }
  set arrivals [concat {*}[lmap {name pins} $leaves {lmap pin $pins {get_property $pin arrival_max_rise}}]]
  puts [format "clock balance after: %d leaves behind %d buffers; top registers %.3f to %.3f ns" \
    $delayed $buffers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  # The constraints' derates again
  read_sdc $::env(SDC_FILE)
  set_max_transition $::clock_slew -clock_path [all_clocks]
}

# ----------------------------------------------------------------------------
# Nets that the route stage left with violations
# ----------------------------------------------------------------------------

# The route stage writes its database and stops with an error when
# violations remain. In run R47t twelve Metal4 spacing violations stayed
# between a trunk branch and one signal net at u_fit3's pin gap. The signal
# nets that its report names lose their wires here and are routed again
# with the ECO's nets, around the held trunks.
set route_report $build_dir/route_drc.rpt
if {![file exists $route_report]} {
  error "no violations report of the route stage: $route_report"
}
set handle [open $route_report]
set route_text [read $handle]
close $handle
set rerouted [dict create]
foreach {match net_name} [regexp -all -inline {net:(\S+)} $route_text] {
  set net [$block findNet [string map [list "\\" ""] $net_name]]
  if {$net eq "NULL"} {
    set net [$block findNet $net_name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $net_name of the route stage's violations report"
  }
  if {[$net isSpecial] || $net in $trunk_nets || [dict exists $rerouted $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $net 1
}
puts "eco: [dict size $rerouted] nets of the route stage's violations routed again"

# Diodes for the partition and SRAM pins that the edits put on new nets,
# placed with the ECO's cells (flow/diodes.tcl). The ECO's legalization
# holds every cell that was placed before its edits, so a diode in line
# with a gate pin may take a free site only: the placed cells are held
# while the diodes are placed, since the diode step would otherwise count
# on moving them aside (run R51e: six diodes on held cells failed the
# placement check), and a diode inside a held cell's padding is left to
# the legalizer (release_padded_diodes, flow/diode_join.tcl).
source $flow_dir/diodes.tcl
source $flow_dir/diode_join.tcl
proc eco_level_cells {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before $inst 1
  }
  set held [lock_placed_cells]
  place_edge_diodes antenna_edge_eco $::trunk_nets
  release_padded_diodes [lmap inst [[ord::get_db_block] getInsts] {expr {[dict exists $before $inst] ? [continue] : $inst}}]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

# A trunk net that the incremental global route took in has lost its wire,
# and is routed with the ECO's nets under its own rule. Holding it crashed
# the stage (run R48t, five nets).
set trunks_routed [lmap net $trunk_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
puts "eco: [llength $trunks_routed] trunk nets routed again: $trunks_routed"
set held [hold_trunks [lmap net $trunk_nets {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]
set violations [route_in_detail $eco_name]
# Each SRAM input and each cell input that a partition output drives must
# share its wire with a diode or a driver below the metal that would
# charge it (flow/diode_join.tcl); the partitions' own inputs are theirs
lassign [mend_diode_joins $eco_name 0 $trunk_nets 2 $violations] unjoined violations
release_trunks $held
write_eco $violations 0 $unjoined
