# ============================================================================
# clock_groups.tcl
# Register clock arrival by clock-gate group
# ============================================================================

# A group is the nearest clock gate above a clock pin, or the clock port
# where no gate lies between. Arrivals are read without derate, as the flat
# clock script reads them: with derate removed, the late arrival of a two-corner
# session is the slow corner's and the early arrival the fast corner's.

proc clock_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "clock path through [$inst getName] ([[$inst getMaster] getName]) has no input A"
    }
    set net [$input getNet]
  }
  error "clock path above [[$iterm getInst] getName] is deeper than 40 cells"
}

# Register and SRAM clock pins with their group, late and early arrival (ns)
proc clock_group_arrivals {{clocks ""} {macros 1}} {
  unset_timing_derate
  sta::find_timing -full_update
  set rows [list]
  set pins [expr {$clocks eq "" ? [all_registers -clock_pins] : [all_registers -clock [get_clocks $clocks] -clock_pins]}]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {!$macros} continue
      set group "SRAM [$inst getName]"
    } else {
      set group [clock_group $iterm]
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend rows [list $group $pin $late $early]
  }
  return $rows
}

proc clock_percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1) + 0.5)}]]
}

# Table by group and the spread of every clock pin at both corners
proc report_clock_groups {rows title {labels {slow fast}}} {
  foreach row $rows {
    lassign $row group pin late early
    lappend late_of($group) $late
    lappend early_of($group) $early
    lappend every_late $late
    lappend every_early $early
  }
  set lines [list $title]
  lappend lines [format "%-44s %6s   %-23s   %-23s" group sinks "[lindex $labels 0] min/median/max" "[lindex $labels 1] min/median/max"]
  foreach group [lsort [array names late_of]] {
    lappend lines [format "%-44s %6d   %7.3f %7.3f %7.3f   %7.3f %7.3f %7.3f" $group [llength $late_of($group)] \
      [clock_percentile $late_of($group) 0] [clock_percentile $late_of($group) 0.5] [clock_percentile $late_of($group) 1] \
      [clock_percentile $early_of($group) 0] [clock_percentile $early_of($group) 0.5] [clock_percentile $early_of($group) 1]]
  }
  set slow_min [clock_percentile $every_late 0]
  set slow_max [clock_percentile $every_late 1]
  set fast_min [clock_percentile $every_early 0]
  set fast_max [clock_percentile $every_early 1]
  lappend lines [format "every clock pin: %d; %s %.3f to %.3f ns (spread %.3f); %s %.3f to %.3f ns (spread %.3f)" \
    [llength $every_late] [lindex $labels 0] $slow_min $slow_max [expr {$slow_max - $slow_min}] \
    [lindex $labels 1] $fast_min $fast_max [expr {$fast_max - $fast_min}]]
  return [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# Each leaf driver (the buffer or gate that clocks a register) whose
# registers arrive earlier than the target at the slow corner gets a chain
# of buffers in front of its clock input, and so does each SRAM clock pin
# that is earlier than its lead allows. The target is the latest leaf's
# median arrival less the tolerance, so that the late end of the tree sets
# the window and nothing is made later than it. The stage delay is the
# median over the last buffers of the chains built, and the chains are
# topped up in later rounds.
set ::clock_balance_buffers   0
set ::clock_balance_quantile  0.98
set ::clock_balance_tolerance 0.08
set ::clock_balance_buffer    sg13g2_buf_2
set ::clock_sram_lead         0.10
set ::clock_branch_reach      300
proc clock_leaf_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

# At the top, the own registers of the given clocks are brought to a fixed
# target (the partitions' window) and macros are left out.
proc balance_clock_leaves {tolerance sram_lead buffer parasitics {clocks ""} {fixed_target ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set stage 0.14
  for {set round 1} {$round <= 4} {incr round} {
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set rows [clock_group_arrivals $clocks [expr {$fixed_target eq ""}]]
    set leaves [dict create]
    set srams  [dict create]
    set sinks  [dict create]
    foreach row $rows {
      lassign $row group pin late
      set iterm [sta::sta_to_db_pin $pin]
      dict set sinks $iterm 1
      if {[string match "SRAM *" $group]} {
        dict set srams $iterm $late
        continue
      }
      dict lappend leaves [[[$iterm getNet] getFirstOutput] getInst] $late
    }
    # A driver that also feeds buffers or gates is no leaf: a chain at its
    # input would move every branch below it, so its registers are moved one
    # by one, each with a chain in front of its own clock pin
    set pins [dict create]
    foreach inst [dict keys $leaves] {
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $sinks $load]} {
          foreach sink [[[$inst getFirstOutput] getNet] getITerms] {
            if {[dict exists $sinks $sink]} {
              dict set pins $sink 1
            }
          }
          dict unset leaves $inst
          break
        }
      }
    }
    set medians [dict create]
    dict for {inst arrivals} $leaves {
      dict set medians $inst [clock_percentile $arrivals 0.5]
    }
    # The latest few leaves set no target: they sit behind long branches
    # and are reported, so that a chain does not follow one stray register
    set sorted [lsort -real [dict values $medians]]
    if {$fixed_target eq ""} {
      set latest [clock_percentile $sorted $::clock_balance_quantile]
    } else {
      set latest [expr {$fixed_target + $tolerance}]
    }
    set target [expr {$latest - $tolerance}]
    set late [dict filter $medians script {inst median} {expr {$median > $latest + $tolerance}}]
    dict for {inst median} $late {
      puts [format "clock leaves, round %d: %s late at %.3f ns" $round [$inst getName] $median]
    }
    if {$round == 1 && $fixed_target eq ""} {
      lift_late_clock_pins $rows [expr {$latest + $tolerance}]
      branch_far_clock_pins $rows [expr {$latest + $tolerance}] $::clock_branch_reach $buffer
    }
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set moves [list]
    dict for {inst median} $medians {
      set stages [expr {int(round(($target - $median) / $stage))}]
      set input [clock_leaf_input $inst]
      if {$stages > 0 && ![[$input getNet] isDoNotTouch]} {
        lappend moves [list $input $stages]
      }
    }
    foreach row $rows {
      lassign $row group pin late
      set iterm [sta::sta_to_db_pin $pin]
      if {![dict exists $pins $iterm] || [[$iterm getNet] isDoNotTouch]} continue
      set stages [expr {int(round(($target - $late) / $stage))}]
      if {$stages > 0} {
        lappend moves [list $iterm $stages]
      }
    }
    dict for {iterm late} $srams {
      set stages [expr {int(round(($target - $sram_lead - $late) / $stage))}]
      if {$stages > 0} {
        lappend moves [list $iterm $stages]
      }
    }
    puts [format "clock leaves, round %d: %d leaves, latest median %.3f ns, %d clock inputs behind the target %.3f ns (stage %.3f ns)" \
      $round [dict size $medians] $latest [llength $moves] $target $stage]
    if {[llength $moves] == 0} {
      break
    }
    set first $::clock_balance_buffers
    set probes [list]
    foreach move $moves {
      lassign $move iterm stages
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set x [expr {max($x, [[$block getCoreArea] xMin])}]
      set y [expr {max($y, [[$block getCoreArea] yMin])}]
      for {set count 0} {$count < $stages} {incr count} {
        insert_buffer -buffer_cell $buffer -load_pins [list [sta_pin $iterm]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_balance_$::clock_balance_buffers -net_name clock_balance_net_$::clock_balance_buffers
        set inserted [[[$iterm getNet] getFirstOutput] getInst]
        [[$inserted getFirstOutput] getNet] setSigType CLOCK
        if {$count == $stages - 1 && [llength $probes] < 50} {
          lappend probes $inserted
        }
        incr ::clock_balance_buffers
      }
    }
    puts "clock leaves, round $round: [expr {$::clock_balance_buffers - $first}] buffers"
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    sta::find_timing -full_update
    set stage [clock_percentile [lmap probe $probes {
      expr {[get_property [sta_pin [$probe getFirstOutput]] arrival_max_rise] - \
        [get_property [sta_pin [$probe findITerm A]] arrival_max_rise]}
    }] 0.5]
  }
}

# A register that arrives after the window sits behind a buffer that the
# tree's repairs added (a fanout split or a wire repeater). Its clock pin
# moves up to the net ahead of that buffer, where a buffer drives that net
# and it has room under the fanout limit. A clock gate's output is never
# such a net: loads moved onto a window SRAM wrapper's gate
# (sg13g2_slgcp_1) held back its whole branch by 0.28 ns. Each buffer
# keeps at least one load, and pins move only in the first round, before
# any chain is built: buffers emptied and deleted, or pins moved after the
# first chains, stopped the parasitics estimator on an assertion (top and
# partition), and the resizer's remove_buffers left it inconsistent
# (EST-0104).
proc lift_late_clock_pins {rows limit} {
  set late [dict create]
  foreach row $rows {
    lassign $row group pin arrival
    if {$arrival <= $limit || [string match "SRAM *" $group]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend late [[[$iterm getNet] getFirstOutput] getInst] $iterm
  }
  set lifted 0
  dict for {driver iterms} $late {
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set net   [[$driver getFirstOutput] getNet]
    set above [[$driver findITerm A] getNet]
    if {[$above getSigType] ne "CLOCK" || [$above getFirstOutput] eq "NULL" || [$above isDoNotTouch]} continue
    if {![string match sg13g2_buf_* [[[[$above getFirstOutput] getInst] getMaster] getName]]} continue
    set room [expr {8 - [llength [lmap load [$above getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]]}]
    set loads [lmap load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]
    set last [expr {min($room, [llength $loads] - 1) - 1}]
    foreach iterm [lrange $iterms 0 $last] {
      $iterm disconnect
      $iterm connect $above
      incr lifted
    }
  }
  puts "clock pins after the window: $lifted moved up one net"
}

# ----------------------------------------------------------------------------
# Branches to far registers
# ----------------------------------------------------------------------------

# The builder hangs a few registers far from the rest of their clock on an
# inner net of the tree: the ingest's adc_valid register, 1.5 mm south of
# every other free-running clk_core register, sat 0.7 ns after the window,
# and the north port registers 0.2 ns. Registers after the window that
# stand farther than the reach from their driver get a branch of their
# own from the clock port, buffers at the reach's spacing along the way
# and one beside each group of up to eight, and the leaf balance then
# brings the group into the window. Only a register whose clock comes from
# its port through buffers alone takes such a branch, and a group holds
# registers of one port only: a register behind a clock gate keeps its
# tree, since a branch from the port would drop the gate's enable from its
# next state.
set ::clock_branch_buffers 0

# The clock port's net above a clock pin, up through buffers only, or
# NULL where a gate or any other cell lies between them
proc clock_port_net {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return $net
}
proc branch_far_clock_pins {rows limit reach buffer} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set far [list]
  set gated 0
  foreach row $rows {
    lassign $row group pin late
    if {$late <= $limit || [string match "SRAM *" $group]} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] dx dy
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach * $dbu} {
      set port [clock_port_net $iterm]
      if {$port eq "NULL"} {
        incr gated
        continue
      }
      lappend far [list $x $y $iterm $port]
    }
  }
  if {$gated > 0} {
    puts "clock branches: $gated gated registers after the window left on their tree"
  }
  set branches 0
  while {[llength $far] > 0} {
    lassign [lindex $far 0] gx gy first net
    set members [list]
    set rest [list]
    foreach entry $far {
      lassign $entry x y iterm port
      if {[llength $members] < 8 && $port eq $net && abs($x - $gx) + abs($y - $gy) <= $reach * $dbu / 3} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found px py
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double([llength $members]))}]
    set length [expr {abs($x - $px) + abs($y - $py)}]
    set stages [expr {max(1, int(ceil($length / ($reach * $dbu))))}]
    set previous $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set fraction [expr {double($stage) / $stages}]
      set name clock_branch_$::clock_branch_buffers
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($px + ($x - $px) * $fraction)}] [expr {round($py + ($y - $py) * $fraction)}]
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_branch_net_$::clock_branch_buffers]
      $output setSigType CLOCK
      [$inst findITerm A] connect $previous
      [$inst findITerm X] connect $output
      set previous $output
      incr ::clock_branch_buffers
    }
    foreach entry $members {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $previous
    }
    incr branches
  }
  puts "clock branches: $branches from the ports to registers after the window, $::clock_branch_buffers buffers in all"
}

# ----------------------------------------------------------------------------
# SRAM clocks on their own clock
# ----------------------------------------------------------------------------

# An SRAM's clock pin takes the wrapper's clock ungated. Tapped from the
# branch of its read register, the pin landed behind the wrapper's own
# clock gate, which synthesis infers for the read registers alone, and
# sign-off's equivalence check found all four SRAM clocks changed (run
# R47). The pin moves up past that gate, and past buffers while a net has
# no room under the fanout limit; the leaf balance then delays it.
# The pin that moves is the head of the SRAM's own chain, where the leaf
# balance built one, so that no buffer is left without a load; the walk
# goes up through buffers only, and returns nothing where no wrapper gate
# lies above.
proc sram_clock_move {iterm} {
  set sram   [[$iterm getInst] getName]
  set prefix [string range $sram 0 [string last / $sram]]
  set pin    $iterm
  set net    [$iterm getNet]
  set own    1
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      if {[string first $prefix [$inst getName]] != 0} {
        return {}
      }
      return [list $pin [[$inst findITerm CLK] getNet]]
    }
    if {![string match sg13g2_buf_* $master]} {
      return {}
    }
    set loads [lmap load [$net getITerms] {if {[$load isInputSignal]} {set load} else continue}]
    set own [expr {$own && [llength $loads] == 1}]
    if {$own} {
      set pin [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc move_sram_clocks {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
      set move [sram_clock_move $iterm]
      if {[llength $move] == 0} continue
      lassign $move pin home
      while {[llength [lmap load [$home getITerms] {if {[$load isInputSignal]} {set load} else continue}]] >= 8} {
        set driver [$home getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          error "SRAM clock [$inst getName]/[[$iterm getMTerm] getName]: no net with room on its own clock"
        }
        set home [[[$driver getInst] findITerm A] getNet]
      }
      $pin disconnect
      $pin connect $home
      puts "SRAM [$inst getName]/[[$iterm getMTerm] getName]: [[$pin getInst] getName] clocked from [$home getName]"
      incr moved
    }
  }
  puts "SRAM clocks: $moved moved onto their own clock"
}
