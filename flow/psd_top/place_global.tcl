# ============================================================================
# place_global.tcl
# Top global placement and scan stitching
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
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
set block [ord::get_db_block]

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
global_placement -density $density -routability_driven -timing_driven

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
