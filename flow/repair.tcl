# ============================================================================
# repair.tcl
# Repair steps shared by the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Clock fanout and slew
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

# Loads of a clock driver go in groups behind new buffers placed at each
# group's centre. In order of x, a group takes loads up to the count of an
# even split into groups, and only while its box stays within span (um,
# width plus height), so that a load far from the others, such as an SRAM
# clock pin at one end of a long net, gets a buffer of its own. Where that
# would put more than most buffers on the driver, the groups take even
# counts only.
set ::clock_splits 0
proc split_clock_loads {output groups buffer {span 300} {most 8}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$span * $dbu}]
  set loads [list]
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set size  [expr {int(ceil([llength $loads] / double($groups)))}]
  set cut   [list]
  set group [list]
  foreach load $loads {
    if {[llength $group] > 0} {
      set xs [concat [lmap item $group {lindex $item 0}] [lindex $load 0]]
      set ys [concat [lmap item $group {lindex $item 1}] [lindex $load 1]]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] >= $size || $extent > $reach} {
        lappend cut $group
        set group [list]
      }
    }
    lappend group $load
  }
  lappend cut $group
  if {[llength $cut] > max($most, $groups)} {
    set cut [list]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      lappend cut [lrange $loads $first [expr {$first + $size - 1}]]
    }
  }
  foreach group $cut {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {sta_pin [lindex $load 2]}] \
      -location [list $x $y] -buffer_name clock_split_$::clock_splits \
      -net_name clock_split_net_$::clock_splits
    incr ::clock_splits
  }
}

proc load_count {output} {
  return [llength [lmap iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]]
}

# The kit's fanout limit of 8 holds on clock nets too. A clock buffer or
# clock gate that drives more gets its loads split behind buffers of the
# driver's own size.
proc split_clock_fanout {limit} {
  set first $::clock_splits
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] && ![string match sg13g2_*lgcp_* $master]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]} continue
    set loads [load_count $output]
    if {$loads <= $limit} continue
    set buffer [expr {[string match sg13g2_buf_* $master] ? $master : "sg13g2_buf_8"}]
    split_clock_loads $output [expr {int(ceil($loads / double($limit)))}] $buffer
  }
  puts "clock fanout: [expr {$::clock_splits - $first}] buffers added above $limit loads"
}

# Clock drivers whose registers see more than the slew limit at the slow
# corner are sized up, trunk drivers aside. A clock gate or a largest buffer gets buffers behind
# it instead, two where it drives more than four loads. Two rounds at most.
# With "none" for parasitics the wires keep what was read, as from an
# extraction.
proc size_clock_buffers {limit {parasitics -placement}} {
  set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 0} {$round < 2} {incr round} {
    set drivers [dict create]
    set over 0
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} continue
      incr over
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![$net isDoNotTouch]} {
        dict set drivers [[$driver getInst] getName] $driver
      }
    }
    set sized 0
    set first $::clock_splits
    dict for {name driver} $drivers {
      set master [[[$driver getInst] getMaster] getName]
      if {[dict exists $larger $master]} {
        replace_cell [get_cells -quiet $name] [dict get $larger $master]
        incr sized
      } elseif {$master eq "sg13g2_buf_16" || [string match sg13g2_*lgcp_* $master]} {
        split_clock_loads $driver [expr {[load_count $driver] > 4 ? 2 : 1}] sg13g2_buf_8
      }
    }
    set split [expr {$::clock_splits - $first}]
    puts "clock slew: $over register clock pins above [expr {$limit * 1000}] ps, $sized drivers sized up, $split buffers added"
    if {$sized + $split == 0} break
    if {$parasitics ne "none"} {
      estimate_parasitics $parasitics
    }
  }
}

# ----------------------------------------------------------------------------
# Hold at the capturing pin
# ----------------------------------------------------------------------------

# repair_timing -hold leaves endpoints whose hold it cannot mend without
# setup loss on a shared net. Each of them gets a delay cell of its own in
# front of its pin, beside the register, as long as the endpoint's setup
# slack covers the cell with the margin left over.
proc repair_hold_at_capture {hold_margin setup_margin {parasitics -placement}} {
  set delays {sg13g2_dlygate4sd1_1 0.45}
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set added  0
  set left   0
  for {set round 0} {$round < 3} {incr round} {
    if {$parasitics ne "none"} {
      estimate_parasitics $parasitics
    }
    # Path ends go stale with the first edit, so their pins are taken first
    set pins [lmap end [find_timing_paths -path_delay min -slack_max $hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {get_property $end endpoint}]
    if {[llength $pins] == 0} break
    set left 0
    set inserted 0
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        incr left
        continue
      }
      lassign $delays cell delay
      if {[get_property $pin slack_max] < $delay + $setup_margin} {
        incr left
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_capture_$added -net_name hold_capture_net_$added
      incr added
      incr inserted
    }
    if {$inserted == 0} break
  }
  puts "hold at capture: $added delay cells, $left endpoints left within $hold_margin ns"
}
