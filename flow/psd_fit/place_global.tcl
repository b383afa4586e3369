# ============================================================================
# place_global.tcl
# Fit partition global placement and scan stitching
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/power.odb
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
source $flow_dir/libraries.tcl

# The flow stops on any constraint that names nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $sdc_messages match]} {
  error "constraint matches nothing: $match"
}

source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

source $::env(RULES_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Unit fences
# ----------------------------------------------------------------------------

# Nothing crosses an SRAM from south to north, so global placement fences
# the units into the bands that the floorplan sized for them. The engine,
# less its correlator, and the output stage go above the upper window SRAM,
# up to the factor SRAM's halo. The queue, the control port and the
# correlator, which reads the windows, go between the window SRAMs' outer
# halos, in the queue band and the column east of both SRAMs. The ingest
# takes the rest, the band along the south edge. The placer honours a
# fence only as a power domain's group of a single box, and it counts the
# area of every placement blockage of the die against each fence, which
# rules out a fence as small as the ingest band. The fences go before
# repair, so that repair and clock buffers land next to their nets.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set halo   [expr {round(20.0 * $dbu)}]
set core   [$block getCoreArea]
set window [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lappend window [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
lassign [lmap entry [lsort -integer -index 0 $window] {lindex $entry 1}] window_south window_north

# Port registers of the north ports: flops whose data input is a port's
# net, and flops that drive an output port directly or through one
# inverter.
proc port_registers {block} {
  set registers [list]
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [string match adc_* [$port getName]] ||
        [string match scan_* [$port getName]]} continue
    set nets [list [$port getNet]]
    if {[$port getIoType] eq "OUTPUT"} {
      set driver [[$port getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
        lappend nets [[[$driver getInst] findITerm A] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        if {($name eq "D" && [$port getIoType] eq "INPUT") || ($name eq "Q" && [$port getIoType] eq "OUTPUT")} {
          lappend registers $inst
        }
      }
    }
  }
  return [lsort -unique $registers]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set factor_box [$inst getBBox]
  }
}
set gap_south [expr {[$factor_box yMin] - $halo}]
set port_cells [port_registers $block]
set home [dict create]
foreach inst $port_cells {
  dict set home $inst none
}

# Unit of a cell for the fences: the correlator counts apart from the rest
# of the engine
proc fence_unit {name} {
  if {[string match u_engine/u_correlator/* $name]} {
    return u_correlator
  }
  return [lindex [split $name /] 0]
}

# Crossing copies
set fence_of [dict create u_engine engine u_output engine u_ctrl queue u_queue queue u_correlator queue]
set top_cells [lmap inst [$block getInsts] {
  if {[string first / [$inst getName]] >= 0 || [[$inst getMaster] isBlock]} continue
  set inst
}]

# The partition's own registers are the copies between the clock domains,
# and the ties on their resets. Left in no fence, they went to the ingest
# band, so that some 200 nets between the queue, the control port and the
# engine crossed the window SRAMs twice. Each joins the fence of the cells
# it drives, passing over the partition's own cells until none moves, so
# that a tie follows its register and a chain of gates its load.
# The two root clock gates at the clk_core pin go with the engine, which
# holds that pin's corner, and draw their enable logic there with them.
foreach name {u_gate_ingest/u_gate u_gate_queue/u_gate} {
  dict set home [$block findInst $name] engine
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $top_cells {
    if {[dict exists $home $inst]} continue
    set votes [dict create]
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      foreach sink [[$pin getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set other [$sink getInst]
        set unit  [fence_unit [$other getName]]
        if {[dict exists $fence_of $unit]} {
          dict incr votes [dict get $fence_of $unit]
        } elseif {[dict exists $home $other]} {
          dict incr votes [dict get $home $other]
        } else {
          dict incr votes none
        }
      }
    }
    if {[dict size $votes] == 0} continue
    set choice [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if {$choice ne "none"} {
      dict set home $inst $choice
      set changed 1
    }
  }
}

set queue_top [expr {[$window_north yMax] + $halo}]
set fences [list \
  engine [list u_engine u_output] \
    [list [$core xMin] $queue_top [$core xMax] $gap_south] \
  queue  [list u_queue u_ctrl u_correlator] \
    [list [$core xMin] [expr {[$window_south yMin] - $halo}] [$core xMax] $queue_top]]
foreach {name units box} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set fence [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $home $inst] ? [dict get $home $inst] eq $name : [fence_unit [$inst getName]] in $units} {
      $fence addInst $inst
    }
  }
  puts "fence $name: [llength [$fence getInsts]] cells"
  [odb::dbPowerDomain_create $block $name] setGroup $fence
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# The engine's fence holds 55.5% of its area by the placer's count. At a
# target of 0.60 the timing-driven placement piled one 60 um bin of the
# active-set control to 79.0% (run R43); the target sits at the engine's
# own utilization instead, and the placer raises it for the queue's fence.
set density 0.55
global_placement -skip_io -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Four chains through every scan flop, each a loop out from the north pin
# gap and back, so that both ends of every chain lie next to its scan
# ports. In func mode the scan outputs carry the core's port budget, and
# chains that ended at the south edge missed it. The flops are cut into
# eight sectors around the gap, two to a chain, by their bearing from the
# gap. Each sector is walked in a serpentine of 40 um rows, southward in
# the first and northward in the second.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set factor $inst
  }
}

set chain_count 4
set band        [expr {40 * $dbu}]
set gap_x       [expr {([[$factor getBBox] xMax] + 20 * $dbu + [[$block getDieArea] xMax]) / 2}]
set gap_y       [[$block getDieArea] yMax]
set flops [list]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [expr {atan2($gap_y - $y, $x - $gap_x)}] [expr {($gap_y - $y) / $band}] $x $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set sector_size [expr {int(ceil([llength $flops] / double(2 * $chain_count)))}]

proc walk_sector {flops southward} {
  set steps [list]
  foreach flop $flops {
    lassign $flop bearing row x inst
    lappend steps [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set steps [lsort -integer -index 1 $steps]
  set steps [lsort -integer -index 0 [expr {$southward ? "-increasing" : "-decreasing"}] $steps]
  return [lmap step $steps {lindex $step 2}]
}

proc port_net {block name} {
  return [[$block findBTerm $name] getNet]
}

# Clock port of a flop, through the clock gates above it
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The scan ports are timed against clk_core, so a chain starts and ends on
# the two clk_core flops of its own that lie nearest to the gap. That spares
# the ports the 0.30 ns between the clock pins. A chain without clk_core
# flops ends on its two flops nearest to the gap.
proc core_ends {members gap_x gap_y} {
  set near [list]
  set any  [list]
  foreach inst $members {
    if {[string match *stage1* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list [expr {hypot($x - $gap_x, $y - $gap_y)}] $inst]
    lappend any $entry
    if {[clock_port $inst] eq "clk_core"} {
      lappend near $entry
    }
  }
  if {[llength $near] < 2} {
    set near $any
  }
  set near  [lsort -real -index 0 $near]
  set first [lindex $near 0 1]
  set last  [lindex $near 1 1]
  set middle [lmap inst $members {
    if {$inst eq $first || $inst eq $last} continue
    set inst
  }]
  return [concat [lrange $first 0 end] $middle [lrange $last 0 end]]
}

# A scan path from a clk_core flop to a clk_fit flop, or back, carries the
# 0.30 ns between the clock pins and needs a hold delay cell. Walked by
# placement alone, the chains changed clock 193 times. Each sector is
# walked once for each clock instead, in turn southward and northward, so
# that a chain changes clock three times and never runs back empty.
proc by_clock {flops clock} {
  return [lmap flop $flops {
    if {[clock_port [lindex $flop 3]] ne $clock} continue
    set flop
  }]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first   [expr {2 * $chain * $sector_size}]
  set outward [lrange $flops $first [expr {$first + $sector_size - 1}]]
  set back    [lrange $flops [expr {$first + $sector_size}] [expr {$first + 2 * $sector_size - 1}]]
  set members [core_ends [concat \
    [walk_sector [by_clock $outward clk_core] 1] [walk_sector [by_clock $outward clk_fit] 0] \
    [walk_sector [by_clock $back clk_fit] 1]     [walk_sector [by_clock $back clk_core] 0]] $gap_x $gap_y]

  # No chain may end on a synchroniser's first stage (stage1 in its
  # wrapper), because the port would then read it directly
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low, and a buffer from the last flop takes its place
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} {
      odb::dbInst_destroy [$pin getInst]
    }
  }
  set last   [lindex $members end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts "scan chain $chain: [llength $members] flops, from [clock_port [lindex $members 0]] to [clock_port $last]"
}

global_connect

# ----------------------------------------------------------------------------
# Hold between the clock pins
# ----------------------------------------------------------------------------

# Every copy between clk_core and clk_fit is register to register, and its
# hold check carries 0.35 ns of uncertainty. Added after the tree, some
# 1,300 hold buffers were legalized up to 260 um from their registers, and
# setup fell from -0.6 to -4.4 ns (run R11). Each such endpoint gets its
# delay cells here instead, in front of its own pin and in the fence of its
# register, so that placement makes room for them. Ideal clocks stand in
# for the trees, which the tree stage balances to equal median latency.
# SRAM inputs are left out, because their taps run half a nanosecond early.
estimate_parasitics -placement
set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
  set pins [list]
  foreach path [find_timing_paths -path_delay min -slack_max 0.10 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    if {[get_name [get_property $path startpoint_clock]] eq [get_name [get_property $path endpoint_clock]]} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend pins $pin
  }
  if {[llength $pins] == 0} break

  # The long delay cell first, so that most endpoints take one cell, then
  # the short one for what is left
  set delay_cell [expr {$round == 0 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set register [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name crossing_hold -net_name crossing_hold_net]
    set group [$register getGroup]
    if {$group ne "NULL"} {
      $group addInst [sta::sta_to_db_inst $cell]
    }
    incr hold_cells
  }
  estimate_parasitics -placement
}
puts "crossing hold: $hold_cells delay cells in [expr {$round}] rounds"
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------

# North ports are placed again, now against the cells and chains that use them
source $flow_dir/psd_fit/north_pins.tcl
place_north_pins $factor

# The port registers stand in the gap beside the factor SRAM, in rows
# from the north edge, ordered by their pins from west to east, so that a
# port path crosses only the gap and the long runs into the bands get a
# whole cycle of their own. They stay fixed through the last global
# placement, which the engine's fence keeps out of the gap.
proc pin_x {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set nets [list $net]
    foreach sink [$net getITerms] {
      if {[string match sg13g2_inv_* [[[$sink getInst] getMaster] getName]]} {
        lappend nets [[[$sink getInst] findITerm Y] getNet]
      }
    }
    foreach candidate $nets {
      foreach port [$candidate getBTerms] {
        return [lindex [$port getFirstPinLocation] 1]
      }
    }
  }
  error "port register [$inst getName] reaches no port"
}

set port_order  [lsort -integer -index 0 [lmap inst $port_cells {list [pin_x $inst] $inst}]]
set row_step    [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set gap_west    [expr {[$factor_box xMax] + $halo}]
set row_count   [expr {([$core yMax] - $gap_south) / $row_step}]
set column_count [expr {int(ceil([llength $port_order] / double($row_count)))}]
set column_step [expr {([$core xMax] - $gap_west) / $column_count / $site_width * $site_width}]
set index 0
foreach entry $port_order {
  set inst   [lindex $entry 1]
  set column [expr {$index / $row_count}]
  set row    [expr {$index % $row_count}]
  $inst setLocation [expr {$gap_west + $column * $column_step}] [expr {[$core yMax] - ($row + 1) * $row_step}]
  $inst setPlacementStatus FIRM
  incr index
}
puts "port registers: [llength $port_cells] in $column_count columns of the pin gap"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Buffers that timing-driven placement keeps belong to no fence, and the
# placer pushed them out of the engine's, so its repair stays virtual here.
buffer_ports -inputs -outputs
global_placement -density $density -routability_driven -timing_driven -keep_resize_below_overflow 0
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}

# Fence off
foreach domain [$block getPowerDomains] {
  set fence [$domain getGroup]
  odb::dbPowerDomain_destroy $domain
  foreach inst [$fence getInsts] {
    $fence removeInst $inst
  }
  set region [$fence getRegion]
  odb::dbGroup_destroy $fence
  odb::dbRegion_destroy $region
}

# Nets between the fences run up to a millimetre, and the Liberty's slew
# limit lets a small gate drive most of that, so long wires are buffered too.
estimate_parasitics -placement
repair_design -max_wire_length 300
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Unconstrained endpoints stop the flow
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[string match "*unconstrained endpoint*" $setup_messages]} {
  error "unconstrained endpoints after placement"
}

# Every supply pin is on its net, and both grids reach their pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
write_db $build_dir/place_global.odb
