# ============================================================================
# eco.tcl
# Routed-database ECO edits and placement, shared by both levels
# ============================================================================

# Sourced by each level's ECO stage once its session holds the routed
# database (eco_input) and its timing views; the stage writes eco_output,
# and its reports and parasitics take the name eco_name. The edits are made on the extracted
# wires; resized cells keep their place or their old size, new cells are
# legalized among the locked others, and the wires of every touched net go.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $flow_dir/clock_pin_limits.tcl
read_sdc $::env(SDC_FILE)
set clock_slew 0.150
set_max_transition $clock_slew -clock_path [all_clocks]
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# Extraction reorders the routed wires, and the router then stops on them
# (DRT-1010, a diagonal step) when it reads them back. The routed database
# is therefore extracted in a session of its own, and this one reads the
# result.
#
# Where estimate_new_nets is set, placement estimates stand under the
# extraction, so that a net which the repairs make or change is timed
# on its estimate instead of without wires. Run R37's first top pass,
# timed without them, put a fanout buffer (sg13g2_buf_1) on the u_bridge
# read path whose 163 fF of wire it did not see, and left the path at
# -0.800 ns once routed after a repair that had seen -0.069 ns.
proc read_extraction {db name} {
  set ::env(EXTRACT_DB)     $db
  set ::env(EXTRACT_PREFIX) $::build_dir/$name
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $::flow_dir/extract.tcl >@ stdout 2>@ stderr
  if {$::estimate_new_nets} {
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/${name}_$corner.spef
  }
}

set report $build_dir/${eco_name}_timing.rpt
close [open $report w]
proc report_eco {title} {
  set file [open $::report a]
  puts $file "==== $title"
  close $file
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      >> $::report
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      >> $::report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::report
  puts "eco $title:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Netlist before the edits
# ----------------------------------------------------------------------------

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]]
}

# Wires of every net whose pins differ from those before the edits go, and
# the count of such nets is returned
proc unroute_changed_nets {} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  return $changed
}

# The incremental global route leaves some nets that the clock edits made
# ahead of it without a guide, mostly leaf delay nets whose pins share a
# routing cell, and the detailed route leaves such nets open (run R36).
# Each gets guides on Metal1 to Metal3 over the routing cells of its pins,
# since joining a pin again inside a second incremental route gave them no
# guide (run R48t).
proc guide_unguided_nets {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [$block getGCellGrid]
  set xs    [$grid getGridX]
  set ys    [$grid getGridY]
  set layers [lmap name {Metal1 Metal2 Metal3} {$tech findLayer $name}]
  set vias   [lmap name {Metal2 Metal3 Metal2} {$tech findLayer $name}]
  set guided [list]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getWire] ne "NULL"} continue
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] < 2 || [llength [$net getGuides]] > 0} continue
    set boxes [lmap term $terms {$term getBBox}]
    set xlo [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set ylo [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set xhi [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set yhi [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set rect [odb::Rect]
    $rect init [cell_edge $xs $xlo 0] [cell_edge $ys $ylo 0] [cell_edge $xs $xhi 1] [cell_edge $ys $yhi 1]
    foreach layer $layers via $vias {
      odb::dbGuide_create $net $layer $via $rect 0
    }
    lappend guided [$net getName]
  }
  puts "eco: [llength $guided] nets without a global route given guides over their pins: $guided"
}

# The routing cell edge at or below (0) or above (1) a coordinate
proc cell_edge {lines value above} {
  set edge [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} {
      set edge $line
    } elseif {$above} {
      return $line
    }
  }
  if {$above} {
    return [expr {2 * [lindex $lines end] - [lindex $lines end-1]}]
  }
  return $edge
}

read_extraction $build_dir/$eco_input ${eco_name}_before
report_eco "before"

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Cells that already fail the placement check are legalized with the new
# ones. The routed top held eleven cells inside their neighbours' padding
# (run R18).
source [file join [file dirname [info script]] diodes.tcl]
set misplaced [lindex [placement_faults] 1]
puts "eco: [dict size $misplaced] cells fail the placement check before the edits"

# ----------------------------------------------------------------------------
# Sizing in place
# ----------------------------------------------------------------------------

# A resized cell keeps its place where its new width fits in the free
# sites beside it, growing right, left or both ways, and otherwise goes
# back to its size before. Legalizing every resized cell moved some of them
# far from their nets, and routing the touched nets beside the kept wires
# then ended its first pass with 73,580 violations (partition run R13,
# ECO); routing the whole database again after a free legalization stalled
# at 581 violations (run R13e).
set padding [dict create]
foreach line [split [read [set handle [open $::env(RULES_DIR)/padding.tcl]]] \n] {
  if {[regexp {^set_placement_padding -masters (\S+)\s+-left (\d+) -right (\d+)} $line -> master left right]} {
    dict set padding $master [list $left $right]
  }
}
close $handle
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc padded {master xlo xhi} {
  set pad [expr {[dict exists $::padding $master] ? [dict get $::padding $master] : {0 0}}]
  return [list [expr {$xlo - [lindex $pad 0] * $::site_width}] [expr {$xhi + [lindex $pad 1] * $::site_width}]]
}

proc span_free {row fixed master xlo ylo xhi yhi self} {
  lassign [padded $master $xlo $xhi] plo phi
  dict for {name span} $row {
    if {$name eq $self} continue
    lassign $span blo bhi other
    lassign [padded $other $blo $bhi] oblo obhi
    if {$plo < $obhi && $phi > $oblo} {
      return 0
    }
  }
  foreach box $fixed {
    lassign $box flo fylo fhi fyhi
    if {$xlo < $fhi && $xhi > $flo && $ylo < $fyhi && $yhi > $fylo} {
      return 0
    }
  }
  return 1
}

# The sizes that the last pass kept. Clock cells claim their room first,
# so that a clock driver sized for slew is not turned back for a data gate.
# Where move_resized_cells is set, a data cell without room keeps its new
# size and the placer moves it to the nearest free sites, with its nets
# routed anew.
set kept_masters $masters
proc size_in_place {title} {
  set block [ord::get_db_block]
  set fixed [list]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows [dict create]
  set clock_cells [list]
  set data_cells [list]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $::kept_masters $name] && [dict get $::kept_masters $name] ne $master} {
      if {[regexp {^(clkbuf_|clock_)} $name] || [string match *lgcp* [$master getName]]} {
        lappend clock_cells $inst
      } else {
        lappend data_cells $inst
      }
      set master [dict get $::kept_masters $name]
    }
    dict set rows [$box yMin] $name [list [$box xMin] [expr {[$box xMin] + [$master getWidth]}] [$master getName]]
  }
  set kept 0
  set moved 0
  set reverted [list]
  foreach inst [concat $clock_cells $data_cells] {
    set name   [$inst getName]
    set old    [dict get $::kept_masters $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width  [$master getWidth]
    set grow   [expr {$width - [$old getWidth]}]
    set half   [expr {($grow / 2 / $::site_width) * $::site_width}]
    set yhi    [expr {$y + [$master getHeight]}]
    set placed 0
    foreach cx [list $x [expr {$x - $grow}] [expr {$x - $half}]] {
      set in_row 0
      foreach segment [dict get $segments $y] {
        lassign $segment sxlo sxhi
        if {$cx >= $sxlo && $cx + $width <= $sxhi} {
          set in_row 1
        }
      }
      if {!$in_row} continue
      if {[span_free [dict get $rows $y] $fixed [$master getName] $cx $y [expr {$cx + $width}] $yhi $name]} {
        $inst setLocation $cx $y
        dict set rows $y $name [list $cx [expr {$cx + $width}] [$master getName]]
        dict set ::kept_masters $name $master
        set placed 1
        break
      }
    }
    if {$placed} {
      incr kept
    } elseif {$::move_resized_cells && [lsearch -exact $data_cells $inst] >= 0} {
      dict set ::misplaced $name 1
      dict set ::kept_masters $name $master
      incr moved
    } else {
      $inst swapMaster $old
      lappend reverted $inst
    }
  }
  puts "eco $title: $kept resized cells fit in place ([llength $clock_cells] clock cells resized),\
    $moved left to the placer, [llength $reverted] went back"
  return $reverted
}

# ----------------------------------------------------------------------------
# Clock sinks far from their driver
# ----------------------------------------------------------------------------

# The tree builder gives a few far-flung registers one leaf net: in the
# partition a buffer drove four copy registers 1.3 mm apart, 308 ps of slew
# at the farthest (run R13f). On each leaf net with a register over the
# slew limit, each register farther than the distance from the driver, or
# each group of them within a third of it, gets a buffer beside it.
set ::clock_sink_buffers 0
proc buffer_far_clock_sinks {limit distance} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$distance * $dbu}]
  set nets  [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    dict lappend nets [$iterm getNet] $iterm
  }
  dict for {net iterms} $nets {
    set over 0
    foreach iterm $iterms {
      if {[get_property [sta_pin $iterm] slew_max] > $limit} {
        set over 1
        break
      }
    }
    if {!$over} {
      dict unset nets $net
    }
  }
  set first $::clock_sink_buffers
  dict for {net iterms} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch]} continue
    lassign [$driver getAvgXY] found dx dy
    set far [list]
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] gx gy
      set group [list]
      set rest  [list]
      foreach load $far {
        lassign $load x y
        if {abs($x - $gx) + abs($y - $gy) <= $reach / 3} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group] * $dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {sta_pin [lindex $load 2]}] \
        -location [list $x $y] -buffer_name clock_sink_$::clock_sink_buffers \
        -net_name clock_sink_net_$::clock_sink_buffers
      incr ::clock_sink_buffers
    }
  }
  puts "clock sinks: [expr {$::clock_sink_buffers - $first}] buffers beside registers over $distance um from their driver"
}

# ----------------------------------------------------------------------------
# Clock buffers behind leaf buffers
# ----------------------------------------------------------------------------

# The tree stage's fanout splits (clock_split_*) and this stage's sink
# buffers (clock_sink_*) stand behind a leaf buffer of the tree, so their
# registers see one stage more than the rest of their tree: in the
# partition of run R32, the latest 36 clk_core registers (2.77 to 2.94 ns
# behind the pin at the slow corner, against a median of 2.55 ns) and the
# latest eight clk_fit registers (3.02 to 3.47 ns, median 2.85 ns) sat
# behind one or two of them, among them the record port registers whose
# outputs missed their budget by 0.437 ns. Each such buffer driven by a
# plain buffer is fed from the net ahead of that buffer, once, where that
# net has a load to spare under the fanout limit and a buffer drives it; it
# then stands beside its driver instead of behind it. A clock gate's output
# is no such net: in a first run of this step (R34) ten splits moved onto
# local gates (sg13g2_slgcp_1), whose slower edge then held back their
# whole branch, and a u_cholesky path lost 0.25 ns of setup (-2.450 ns).
proc lift_clock_buffers {fanout} {
  set block  [ord::get_db_block]
  set lifted 0
  set full   0
  set moves  [list]
  set emptied [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)clock_(split|sink)_[0-9_]+$} [$inst getName]]} continue
    set input [$inst findITerm A]
    set net   [$input getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL" || [$above isDoNotTouch] || [$above getSigType] ne "CLOCK"} continue
    set ahead [$above getFirstOutput]
    if {$ahead eq "NULL" || ![string match sg13g2_buf_* [[[$ahead getInst] getMaster] getName]]} continue
    lappend moves [list $input $above]
  }
  # Each buffer moves up one net only, also when its driver moves as well
  foreach move $moves {
    lassign $move input above
    set loads [llength [lmap iterm [$above getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    if {$loads >= $fanout} {
      incr full
      continue
    }
    set below [$input getNet]
    $input disconnect
    $input connect $above
    incr lifted
    dict set emptied $below 1
  }
  # A leaf buffer whose every load moved up drives nothing and goes, with
  # its net (run R34 left five such buffers in each partition)
  set removed 0
  foreach net [dict keys $emptied] {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] > 0 || [$net getFirstOutput] eq "NULL"} continue
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  puts "clock buffers behind leaf buffers: $lifted fed from the net ahead, $full left where that net is full,\
    $removed leaf buffers left without loads removed"
}

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

# The resizer leaves an SRAM's output pin alone. Where its wire comes near
# the pin's load limit (in farads), a buffer beside the pin takes the wire.
# It also leaves an input pin to its driver's size, and where the driver
# has no room to grow it does not buffer the net either: an SRAM address
# pin of the top stayed at 0.5968 ns of slew against the SRAMs' 0.5952 ns
# (run R25, RSZ-0075). An input pin whose slew comes near the limit (in
# nanoseconds) gets a buffer beside it.
proc buffer_macro_pins {masters direction limit} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  set kind  [dict get {output "SRAM output" input "SRAM input"} $direction]
  foreach inst [$block getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set signal [expr {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$signal || $net eq "NULL" || [$net isDoNotTouch]} continue
      set pin [sta_pin $iterm]
      if {$direction eq "output"} {
        set value [[$pin net] capacitance [sta::cmd_scene] max]
        set shown [format "%.1f fF" [expr {$value * 1e15}]]
        set loads [lmap sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          sta_pin $sink
        }]
      } else {
        if {[llength [get_property $pin clocks]] > 0} continue
        set value [get_property $pin slew_max]
        set shown [format "%.3f ns" $value]
        set loads [list $pin]
      }
      if {$value <= $limit} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_${direction}_$added -net_name sram_${direction}_net_$added
      puts "$kind [$inst getName]/[[$iterm getMTerm] getName]: $shown"
      incr added
    }
  }
  puts "${kind}s: $added buffers"
}

# ----------------------------------------------------------------------------
# Hold cells on setup paths
# ----------------------------------------------------------------------------

# The top's route stage repairs hold with setup violations allowed, and put
# a 0.74 ns delay cell (u_merge/hold12080) on a register output that also
# starts a setup path, which then missed by 0.117 ns at order[14] (run R26).
# Each hold cell of the resizer on a path that misses setup, timed in the
# functional state of the test ports, is taken out; the hold repair after
# the sizes gives its endpoints what they need, with setup kept.
proc remove_hold_cells_on_setup_paths {case} {
  if {[llength $case] > 0} {
    set_case_analysis 0 $case
  }
  set cells [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
        dict set cells [$inst getName] [get_cells [$inst getName]]
      }
    }
  }
  if {[llength $case] > 0} {
    unset_case_analysis $case
  }
  puts "hold cells on setup paths: [dict size $cells] taken out"
  if {[dict size $cells] == 0} {
    return
  }
  remove_buffers {*}[dict values $cells]
  # The nets that the cells joined keep the wires of one side only, which
  # the incremental global route cannot read, so they are routed anew
  unroute_changed_nets
}

# ----------------------------------------------------------------------------
# Hold with little setup to spare
# ----------------------------------------------------------------------------

# An endpoint that still misses hold after both repairs has less setup to
# spare than the smallest delay cell takes: in the partition of run R50 the
# input cfg_req, whose budget leaves 30% of the period inside, missed hold
# into queue_open by 0.026 ns at the fast corner after three passes. Each
# such register input gets up to three sg13g2_buf_1 in front of its pin,
# beside the register, one at a time while it misses hold; a buffer that
# takes the endpoint's setup slack below setup_margin goes again, and the
# endpoint is left as it was.
proc repair_hold_by_buffers {setup_margin} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pins [lmap end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    get_property $end endpoint
  }]
  set added 0
  set undone 0
  set left 0
  foreach pin $pins {
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_margin} {
      incr left
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set before [get_property $pin slack_min]
    for {set count 0} {$count < 3 && [get_property $pin slack_min] < 0} {incr count} {
      # The resizer appends a count to the names given
      set inserted [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_buffer_ -net_name hold_buffer_net_]
      if {[get_property $pin slack_max] < $setup_margin} {
        remove_buffers $inserted
        incr undone
        break
      }
      incr added
    }
    if {[get_property $pin slack_min] < 0} {
      incr left
    }
    puts [format "hold buffers: %s from %.3f to %.3f ns of hold, %.3f ns of setup" \
      $name $before [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts "hold buffers: $added added, $undone taken out again for setup, [llength $pins] endpoints, $left still missing hold"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Electrical limits with the level's margin in hand (electrical_margin, in
# percent), the SRAM pins (64 fF) and the clock limits, then setup by sizing and buffering. A cell whose new
# size finds no room is held at its old size in a second round, so that
# the repairs buffer its net or size its neighbours instead. Hold is
# mended after the sizes have been kept or turned back, since turning a
# size back can undo a hold fix (run R13f, -0.056 ns at scan_in[3]).
# Setup repair removes no buffer. Removing one merges its two nets, and the
# incremental global route, which holds no route of the routed database,
# then finds no segment at the buffer's pins and stops (GRT-0703, run R46,
# at the first buffer that the repair took out, u_ingest/fanout39316).
if {$free_setup_paths} {
  remove_hold_cells_on_setup_paths $setup_case
}
# The clock edits on the extracted wires: each level's own balance of its
# tree, buffers beside far sinks and the sink buffers moved up. They come
# before the incremental global route, which cannot join two routed nets.
# The nets that they touch lose their wires and keep their guides.
if {[llength [info commands balance_clock]] > 0} {
  balance_clock
}
buffer_far_clock_sinks $clock_slew 150
if {$lift_clock_buffers} {
  lift_clock_buffers 8
}
if {[llength [info commands balance_clock_groups]] > 0} {
  balance_clock_groups
}
unroute_changed_nets
global_route -start_incremental
buffer_macro_pins RM_IHPSG13_* output 0.058e-12
buffer_macro_pins RM_IHPSG13_* input [expr {0.5952 * (1.0 - $electrical_margin / 100.0)}]
split_clock_fanout 8
size_clock_buffers $clock_slew none
# Delay cells keep their size through setup repair. R20's repair turned a
# crossing hold cell on scan_in[3] into a buf_2 for the scan input's
# functional budget, and the path then missed hold by 0.072 ns.
set held_sizes [list]
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_sizes $inst
  }
}
for {set round 1} {$round <= 2} {incr round} {
  # repair_design stops (RSZ-3006) where it would buffer ahead of a held
  # load, so a level that sets release_held_for_design lets the held cells
  # go while it runs
  set release [expr {[info exists release_held_for_design] && $release_held_for_design}]
  if {$release} {
    foreach inst $held_sizes {
      $inst setDoNotTouch 0
    }
  }
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  if {$release} {
    foreach inst $held_sizes {
      $inst setDoNotTouch 1
    }
  }
  if {[llength $setup_case] > 0} {
    set_case_analysis 0 $setup_case
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 1000 -skip_buffer_removal -verbose
  if {[llength $setup_case] > 0} {
    unset_case_analysis $setup_case
  }
  report_eco "sized, round $round"
  foreach inst [size_in_place "round $round"] {
    $inst setDoNotTouch 1
    lappend held_sizes $inst
  }
}
foreach inst $held_sizes {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.02 -verbose
repair_hold_at_capture $hold_margin 0.02 none
repair_hold_by_buffers 0.02
size_in_place "hold"
report_eco "in place"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# A level's own cells ahead of the placement (the top's antenna diodes)
if {[llength [info commands eco_level_cells]] > 0} {
  eco_level_cells
}

set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && ![dict exists $misplaced $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed, moved or sit on a resized cell
set touched [unroute_changed_nets]
puts "eco: [expr {[llength [$block getInsts]] - $locked}] new cells, $touched nets to route"
global_route -end_incremental -congestion_report_file $build_dir/congestion_${eco_name}.rpt
guide_unguided_nets
write_db $build_dir/${eco_name}_place.odb

# ----------------------------------------------------------------------------
# Routed result
# ----------------------------------------------------------------------------

# Each level routes the touched nets its own way, then writes the result
# here, unless a session of its own has written it already (written). The
# stage stops with an error after writing eco.odb when violations remain,
# when a clock pin is over its Liberty limit (flow/clock_pin_limits.tcl) or
# when the level left pins without a diode joined below them (unjoined,
# flow/diode_join.tcl).
proc write_eco {violations {written 0} {unjoined 0}} {
  puts "eco detailed route: $violations violations"
  report_design_area
  if {!$written} {
    write_db $::build_dir/$::eco_output
  }
  read_extraction $::build_dir/$::eco_output ${::eco_name}_after
  report_eco "after"
  set clock_over [clock_pins_over_limit $::clock_slew]
  set faults [list]
  if {$violations > 0} {
    lappend faults "the route ended with $violations violations, see $::build_dir/${::eco_name}_drc.rpt"
  }
  if {[llength $clock_over] > 0} {
    lappend faults "[llength $clock_over] clock pins are over their Liberty maximum transition"
  }
  if {$unjoined > 0} {
    lappend faults "$unjoined pins have no diode joined below their limit"
  }
  if {[llength $faults] > 0} {
    error "eco: [join $faults {; }]"
  }
}
