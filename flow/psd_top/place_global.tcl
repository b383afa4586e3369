# ============================================================================
# place_global.tcl
# Top global placement and scan stitching
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/power.odb
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl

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
# Merge region
# ----------------------------------------------------------------------------

# Placed freely, the merge's registers spread over 3.5 mm of the strip after
# the partitions' record pins, and arrived from 3.891 to 5.031 ns behind the
# clock port at the slow corner (run R46t). They are fenced about the
# clock root, between the readout SRAMs' halos and over the strip's full
# height, at half density, so that one branch of the tree serves them. The
# root gates' cells share the fence: left out, the gates' enable registers
# and the reset synchronisers were pushed out of it, and the timing-driven
# placement stopped on the synchroniser's output (RSZ-2008).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set root_gates [lmap inst [$block getInsts] {
  if {![string match u_clocks/u_gate_*/u_gate [$inst getName]]} continue
  set inst
}]
set root_x [expr {[tcl::mathop::+ {*}[lmap inst $root_gates {lindex [$inst getLocation] 0}]] / [llength $root_gates]}]
set strip_south 0
set sram_boxes [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "psd_fit"} {
    set strip_south [expr {max($strip_south, [[$inst getBBox] yMax])}]
  } elseif {[$master isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
set halo [expr {round(20.0 * $dbu)}]
set strip_south [expr {$strip_south + $halo}]
set west [$core xMin]
set east [$core xMax]
foreach box $sram_boxes {
  if {[$box xMax] < $root_x} {
    set west [expr {max($west, [$box xMax] + $halo)}]
  } else {
    set east [expr {min($east, [$box xMin] - $halo)}]
  }
}
set merge_cells [lmap inst [$block getInsts] {
  if {![string match u_merge/* [$inst getName]] && ![string match u_clocks/* [$inst getName]]} continue
  set inst
}]
set merge_area 0.0
foreach inst $merge_cells {
  set merge_area [expr {$merge_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set strip_height [expr {[$core yMax] - $strip_south}]
set half_width [expr {round($merge_area / 0.5 / $strip_height / 2)}]
set merge_box [list [expr {max($west, $root_x - $half_width)}] $strip_south \
  [expr {min($east, $root_x + $half_width)}] [$core yMax]]
set region [odb::dbRegion_create $block merge]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$merge_box
set fence [odb::dbGroup_create $region merge]
foreach inst $merge_cells {
  $fence addInst $inst
}
[odb::dbPowerDomain_create $block merge] setGroup $fence
lassign [lmap value $merge_box {expr {$value / double($dbu)}}] x0 y0 x1 y1
puts [format "merge fence: %d cells of the merge and the root clocks, %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um" [llength $merge_cells] \
  [expr {$merge_area / $dbu / $dbu}] $x0 $x1 $y0 $y1]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

set density 0.60
global_placement -skip_io -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 15 run through the partitions. The top's own flops form one
# chain for each clock domain (16 core, 17 link, 18 APB), found by walking
# each flop's clock back through the gates to its port.

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_in [$driver findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [$driver findITerm A]
    }
    if {$clock_in eq "NULL"} {
      return ""
    }
    set net [$clock_in getNet]
  }
  return ""
}

set chain_ports {clk_core 16 clk_link 17 clk_apb 18}
set band 40000
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_ports $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops [dict get $chain_ports $port] [list $row $key $inst]
}

proc port_net {block name} {
  return [[$block findBTerm $name] getNet]
}

foreach chain [lsort -integer [dict keys $flops]] {
  set members [lsort -integer -index 1 [dict get $flops $chain]]
  set members [lsort -integer -index 0 $members]

  # No chain may end on a synchroniser's first stage, which the port
  # would then read directly
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *stage1* [[lindex $members $last 2] getName]]} break
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach member $members {
    set inst [lindex $member 2]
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
  set last   [lindex $members end 2]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts "scan chain $chain: [llength $members] flops"
}

global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# With the merge fence, the timing-driven placement's buffering stopped on
# the top's synchronised reset (RSZ-2008, no wire step on a net of every
# top register), so nets of 200 loads or more are held until the fence is
# off and repair_design buffers them.
set held_nets [lmap net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] < 200} continue
  $net setDoNotTouch 1
  set net
}]
puts "merge fence: [llength $held_nets] nets of 200 loads or more held through the placement"
global_placement -density $density -routability_driven -timing_driven

# Fence off, the merge's cells staying where the placer put them
odb::dbPowerDomain_destroy [$block findPowerDomain merge]
foreach inst [$fence getInsts] {
  $fence removeInst $inst
}
odb::dbGroup_destroy $fence
odb::dbRegion_destroy $region
foreach net $held_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
repair_design
repair_timing -setup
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

# Every supply pin is on its net, and the grid reaches every pin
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
