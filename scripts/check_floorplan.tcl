# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
# ============================================================================

# Run from the repository root: openroad -no_init -exit -db DATABASE.odb scripts/check_floorplan.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  exit 1
}

set misses 0
set passes 0
proc check {ok message} {
  if {$ok} {
    puts "check_floorplan: ok    $message"
    incr ::passes
  } else {
    puts "check_floorplan: MISS  $message"
    incr ::misses
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no database is open (give it with -db)"
}
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set level [$block getName]
if {$level ni {psd_fit psd_top}} {
  fail "block $level is neither psd_fit nor psd_top"
}

set rules_dir [setting RULES_DIR build/rules]
if {![file readable $rules_dir/grid.tcl]} {
  fail "cannot read $rules_dir/grid.tcl (run flow/rules/make_rules.tcl first)"
}
source $rules_dir/grid.tcl
source [file join [file dirname [file normalize [info script]]] ../flow/rules/clock_trunk.tcl]

set cell_lib [setting SC_LIB $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
if {![file readable $cell_lib]} {
  fail "cannot read $cell_lib"
}
read_liberty $cell_lib

puts "check_floorplan: $level, die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# ============================================================================
# Targets
# ============================================================================

# Partition outline and macros (specification, sections 5 and 8)
set frozen_die          {1188.00 2177.28}
set halo                [expr {round(20.0 * $dbu)}]
set max_channel         [expr {round(40.0 * $dbu)}]
set adc_spread          0.8
set window_sram         RM_IHPSG13_1P_256x48_c2_bm_bist
set template_sram       RM_IHPSG13_1P_256x32_c2_bm_bist
set factor_sram         RM_IHPSG13_1P_64x64_c2_bm_bist
set readout_sram        RM_IHPSG13_2P_256x32_c2_bm_bist
set top_signal_level    5
set partition_chains    4

# clk_fit is clk_core gated at the root, so both are the partition's core
# clock. The synchroniser wrappers name their first register stage1.
set clock_domains       {clk_core core clk_fit core clk_link link clk_apb apb}
set first_stage_pattern {*stage1*}

# Top chains of the top's own flops (interface, section 2)
set top_chains          {16 core 17 link 18 apb}

# ============================================================================
# Cells and macros
# ============================================================================

proc is_macro {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
                [string match ENDCAP* [$master getType]]}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  return [expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}]
}

proc grow {box margin} {
  lassign $box xlo ylo xhi yhi
  return [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]]
}

proc gap {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  return [expr {max($bxlo - $axhi, $axlo - $bxhi, $bylo - $ayhi, $aylo - $byhi)}]
}

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[is_macro $inst]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_physical_only $master]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
check [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# Starting utilization is the floorplan's: placement adds repair and port
# buffers and ties, so a placed database is judged against its own start
# when START_DB names it (the scan-replaced netlist before placement).
set start_db [setting START_DB ""]
if {$start_db ne ""} {
  if {![file readable $start_db]} {
    fail "start database $start_db cannot be read"
  }
  set start [odb::dbDatabase_create]
  odb::read_db $start $start_db
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[is_macro $inst]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts "check_floorplan: note  starting utilization taken from $start_db"
}

set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
puts "check_floorplan: note  $utilization_text"

# The outline was fixed at RTL freeze, so the starting utilization is a
# result and the outline is the target.
if {$level eq "psd_fit"} {
  set die_size [list [format %.2f [um [$die dx]]] [format %.2f [um [$die dy]]]]
  check [expr {$die_size eq $frozen_die}] "outline $die_size um, frozen at RTL freeze as $frozen_die um"
}

# ============================================================================
# Macro keep-outs
# ============================================================================

proc keep_out_of {inst} {
  return [grow [box_of $inst] $::halo]
}

set flow_halo [setting MACRO_PLACE_HALO ""]
if {$flow_halo ne ""} {
  check [expr {[llength $flow_halo] == 2 && min([lindex $flow_halo 0], [lindex $flow_halo 1]) >= 20}] \
    "flow setting MACRO_PLACE_HALO {$flow_halo}, 20 um or more"
}

set rows {}
foreach row [$block getRows] {
  lappend rows [box_of $row]
}

foreach macro $macros {
  if {[lsearch -exact $::rules_partitions [[$macro getMaster] getName]] >= 0} {
    continue
  }
  set name [$macro getName]
  set keep_out [keep_out_of $macro]

  # Keep-out held by the macro's halo or by rows cut around it
  set halo_box [$macro getHalo]
  set by_halo 0
  if {$halo_box ne "NULL"} {
    set by_halo [expr {min([$halo_box xMin], [$halo_box yMin], [$halo_box xMax], [$halo_box yMax]) >= $halo}]
  }
  set row_inside 0
  foreach row $rows {
    if {[overlaps $row $keep_out]} {
      incr row_inside
    }
  }
  check [expr {$by_halo || $row_inside == 0}] \
    "$name keep-out of [um $halo] um held ([expr {$by_halo ? "halo" : "$row_inside rows reach into it"}])"

  set intruders 0
  foreach cell $cells {
    if {[overlaps [box_of $cell] $keep_out]} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "$name keep-out free of cells ($intruders inside)"

  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set distance [gap [box_of $macro] [box_of $other]]
    check [expr {$distance >= $halo}] "$name to [$other getName] [um $distance] um apart, at least [um $halo]"
  }
}

# ============================================================================
# Pins
# ============================================================================

# Edge of the die that a pin touches, from its first placed box
proc pin_edge {bterm} {
  set die $::die
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} {
        return [list south $layer [$box xMin] [$box xMax]]
      }
      if {[$box yMax] >= [$die yMax]} {
        return [list north $layer [$box xMin] [$box xMax]]
      }
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer [$box yMin] [$box yMax]]
      }
      if {[$box xMax] >= [$die xMax]} {
        return [list east $layer [$box yMin] [$box yMax]]
      }
      return [list inside $layer [$box xMin] [$box xMax]]
    }
  }
  return {}
}

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
  } else {
    lappend signal_pins $bterm
  }
}

set unplaced_pins {}
set pin_places [dict create]
foreach bterm $signal_pins {
  set place [pin_edge $bterm]
  if {[llength $place] == 0} {
    lappend unplaced_pins [$bterm getName]
  } else {
    dict set pin_places [$bterm getName] $place
  }
}
check [expr {[llength $unplaced_pins] == 0}] \
  "every signal port has a placed pin ([llength $unplaced_pins] without: [lrange $unplaced_pins 0 5])"

# Pins that miss their edge, span or layers, by interface
proc check_interface {label ports edge layers {span {}}} {
  set wrong {}
  foreach port $ports {
    if {![dict exists $::pin_places $port]} {
      continue
    }
    lassign [dict get $::pin_places $port] side layer low high
    set ok [expr {$side eq $edge && $layer in $layers}]
    if {$ok && [llength $span] == 2} {
      set ok [expr {$low >= [lindex $span 0] && $high <= [lindex $span 1]}]
    }
    if {!$ok} {
      lappend wrong "$port ($side $layer)"
    }
  }
  check [expr {[llength $ports] > 0 && [llength $wrong] == 0}] \
    "$label: [llength $ports] pins on the $edge edge on [join $layers /][expr {[llength $span] == 2 ? " between [um [lindex $span 0]] and [um [lindex $span 1]] um" : ""}] ([llength $wrong] off[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"
}

proc ports_matching {patterns} {
  set found {}
  foreach port [dict keys $::pin_places] {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $port
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Supply pins stay on TopMetal1, the partition's strap layer
set supply_layers {}
foreach bterm $supply_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {[llength $supply_layers] == 0} {
  puts "check_floorplan: note  no supply pins yet"
} else {
  check [expr {$supply_layers eq "TopMetal1"}] "supply pins on TopMetal1 ($supply_layers)"
}

# ============================================================================
# Routing layers
# ============================================================================

set high_pins {}
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_signal_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "no signal pin above Metal5 ([llength $high_pins] above)"

set database_top [$block getMaxRoutingLayer]
set flow_top [setting MAX_ROUTING_LAYER ""]
if {$database_top <= 0 && $flow_top eq ""} {
  check 0 "signal routing layers set (neither the database nor MAX_ROUTING_LAYER gives them)"
}
if {$database_top > 0} {
  check [expr {$database_top <= $top_signal_level}] \
    "database routing layers end at [[$tech findRoutingLayer $database_top] getName]"
}
if {$flow_top ne ""} {
  set layer [$tech findLayer $flow_top]
  check [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_signal_level}] \
    "flow setting MAX_ROUTING_LAYER $flow_top"
}

# ============================================================================
# Scan
# ============================================================================

# Scan view of each master: its scan data input and scan outputs
set scan_views [dict create]
proc scan_view {master} {
  set name [$master getName]
  if {[dict exists $::scan_views $name]} {
    return [dict get $::scan_views $name]
  }
  set view {}
  set cell [sta::find_liberty_cell $name]
  if {$cell ne "NULL"} {
    set test [$cell test_cell]
    if {$test ne "NULL"} {
      set inputs {}
      set outputs {}
      set ports [$test liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        switch [$port scan_signal_type] {
          input {lappend inputs [$port bus_name]}
          output - output_inverted {lappend outputs [$port bus_name]}
        }
      }
      $ports finish
      set view [list $inputs $outputs]
    } else {
      set flop 0
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[sta::liberty_port_direction $port] eq "input" && [get_property $port is_register_clock]} {
          set flop 1
        }
      }
      $ports finish
      set view [expr {$flop ? "register" : {}}]
    }
  }
  dict set ::scan_views $name $view
  return $view
}

# Clock port behind a net, through buffers, inverters and clock gates
set net_roots [dict create]
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set id [$net getId]
  if {[dict exists $::net_roots $id]} {
    return [dict get $::net_roots $id]
  }
  set root ""
  set driver [trunk_driver $net]
  if {$driver ne "NULL"} {
    if {[string match "*dbBTerm*" $driver]} {
      set root [$driver getName]
    } else {
      set through [trunk_pass_through [$driver getInst]]
      if {$through ne "NULL"} {
        set root [clock_root [$through getNet]]
      } elseif {[lsearch -exact $::rules_partitions [[[$driver getInst] getMaster] getName]] >= 0} {
        set root "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  dict set ::net_roots $id $root
  return $root
}

proc clock_domain {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set cell [trunk_liberty_cell $inst]
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      set root [clock_root [$iterm getNet]]
      if {[dict exists $::clock_domains $root]} {
        return [dict get $::clock_domains $root]
      }
      return "unknown ($root)"
    }
  }
  return "unclocked"
}

set scan_flops [dict create]
set plain_flops {}
foreach inst $cells {
  set view [scan_view [$inst getMaster]]
  if {$view eq "register"} {
    lappend plain_flops [$inst getName]
  } elseif {[llength $view] == 2} {
    dict set scan_flops [$inst getName] $inst
  }
}
check [expr {[dict size $scan_flops] > 0 && [llength $plain_flops] == 0}] \
  "full scan: [dict size $scan_flops] scan flops, [llength $plain_flops] registers without scan[expr {[llength $plain_flops] ? " ([lrange $plain_flops 0 3])" : ""}]"

# Next elements of a chain from a net: scan flops' scan inputs, partitions'
# scan inputs and scan output ports, found through any buffers or inverters
# on the way. Buffers that drive only functional pins add nothing.
proc chain_steps {net} {
  set steps {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]] || [dict size $seen] > 256} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend steps [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[lsearch -exact $::rules_partitions [$master getName]] >= 0} {
        if {[string match scan_in* $pin]} {
          lappend steps [list partition $inst $pin]
        }
        continue
      }
      set view [scan_view $master]
      if {[llength $view] == 2} {
        if {$pin in [lindex $view 0]} {
          lappend steps [list flop $inst]
        }
        continue
      }
      set cell [trunk_liberty_cell $inst]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        lappend pending {*}[output_nets $inst {}]
      }
    }
  }
  return $steps
}

proc output_nets {inst pins} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      if {[llength $pins] == 0 || [[$iterm getMTerm] getName] in $pins} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Follows one chain from its scan input port. Returns the end port, the
# flops in order, the partitions passed and a fault, if any.
proc trace_chain {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set flops {}
  set passed {}
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return [list "" $flops $passed "chain from $port ends on an unconnected pin"]
    }
    if {[dict exists $visited [$net getId]]} {
      return [list "" $flops $passed "chain from $port loops at net [$net getName]"]
    }
    dict set visited [$net getId] 1
    set steps [chain_steps $net]
    if {[llength $steps] == 0} {
      return [list "" $flops $passed "chain from $port stops at net [$net getName]"]
    }
    if {[llength $steps] > 1} {
      return [list "" $flops $passed "chain from $port branches at net [$net getName]"]
    }
    lassign [lindex $steps 0] kind object pin
    switch $kind {
      port {
        return [list $object $flops $passed ""]
      }
      flop {
        lappend flops $object
        set view [scan_view [$object getMaster]]
        set candidates {}
        foreach next [output_nets $object [lindex $view 1]] {
          if {[llength [chain_steps $next]] > 0} {
            lappend candidates $next
          }
        }
        set net [expr {[llength $candidates] == 1 ? [lindex $candidates 0] : [lindex [output_nets $object [lindex $view 1]] 0]}]
        if {$net eq ""} {
          set net NULL
        }
      }
      partition {
        regexp {\[([0-9]+)\]} $pin -> index
        lappend passed "[$object getName]/$pin"
        set out [$object findITerm "scan_out\[$index\]"]
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      }
    }
  }
}

set scan_inputs [ports_matching {scan_in*}]
set stitched 0
foreach port $scan_inputs {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL" && [llength [chain_steps $net]] > 0} {
    set stitched 1
  }
}
# A flow that stitches before this point sets FLOORPLAN_SCAN=stitched, so
# that a lost stitch is a miss rather than the unstitched state
set require_stitched [expr {[setting FLOORPLAN_SCAN ""] eq "stitched"}]

proc check_chains {expected} {
  set covered [dict create]
  foreach {index domain partition} $expected {
    lassign [trace_chain "scan_in\[$index\]"] end flops passed fault
    if {$fault ne ""} {
      check 0 "chain $index: $fault"
      continue
    }
    set domains [lsort -unique [lmap flop $flops {clock_domain $flop}]]
    set last [lindex $flops end]
    set ending_stage1 [expr {$last ne "" && [string match $::first_stage_pattern [$last getName]]}]
    set ok [expr {$end eq "scan_out\[$index\]" && ([llength $flops] > 0 || [llength $passed] > 0)
                  && ($domains eq $domain || [llength $flops] == 0) && !$ending_stage1}]
    if {$partition ne ""} {
      set ok [expr {$ok && [llength $passed] == 1 && [lindex $passed 0] eq $partition}]
    } else {
      set ok [expr {$ok && [llength $passed] == 0}]
    }
    set through [expr {[llength $passed] ? " through [join $passed]" : ""}]
    set own [expr {[llength $flops] ? "[llength $flops] flops on [join $domains]" : "no flops of its own"}]
    set stage [expr {$ending_stage1 ? ", ends on a synchroniser's first stage" : ""}]
    check $ok "chain $index: scan_in\[$index\] to $end$through, $own$stage"
    foreach flop $flops {
      dict incr covered [$flop getName]
    }
  }
  set missing 0
  set twice 0
  foreach name [dict keys $::scan_flops] {
    if {![dict exists $covered $name]} {
      incr missing
    } elseif {[dict get $covered $name] > 1} {
      incr twice
    }
  }
  check [expr {$missing == 0 && $twice == 0}] \
    "every scan flop on exactly one chain ($missing on none, $twice on more than one)"
}

if {!$stitched} {
  check [expr {!$require_stitched}] "scan chains not stitched yet[expr {$require_stitched ? ", and FLOORPLAN_SCAN asks for them" : ""}]"
}

# ============================================================================
# Partition floorplan
# ============================================================================

proc macros_of {master_name} {
  set found {}
  foreach macro $::macros {
    if {[[$macro getMaster] getName] eq $master_name} {
      lappend found $macro
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found]
}

if {$level eq "psd_fit"} {
  set windows   [macros_of $window_sram]
  set templates [macros_of $template_sram]
  set factors   [macros_of $factor_sram]
  check [expr {[llength $windows] == 2 && [llength $templates] == 1 && [llength $factors] == 1 && [llength $macros] == 4}] \
    "macros: [llength $windows] window, [llength $templates] template, [llength $factors] factor, [llength $macros] in all"

  if {[llength $windows] == 2 && [llength $templates] == 1 && [llength $factors] == 1} {
    lassign $windows window_low window_high
    set template [lindex $templates 0]
    set factor [lindex $factors 0]

    foreach {macro orient role} [list $window_low MX "lower window SRAM" $window_high R0 "upper window SRAM" \
                                      $template MX "template SRAM" $factor R0 "factor SRAM"] {
      check [expr {[$macro getOrient] eq $orient}] "$role [$macro getName] placed [$macro getOrient], wanted $orient"
      set west [expr {[[$macro getBBox] xMin] - [$core xMin]}]
      check [expr {$west >= 0 && $west < $::rules_track_x_pitch * $dbu}] "$role flush with the core's west edge ([um $west] um off)"
    }

    set order [lmap macro [list $window_low $window_high $template $factor] {expr {[[$macro getBBox] yMin]}}]
    check [expr {$order eq [lsort -integer $order]}] "macros south to north: windows, template, factor"
    set north [expr {[$core yMax] - [[$factor getBBox] yMax]}]
    check [expr {$north >= 0 && $north <= $halo}] "factor SRAM at the north edge ([um $north] um below the core's edge)"

    # ADC pins along the whole south edge, every other port in the gap east
    # of the factor SRAM
    set adc_ports [ports_matching {adc_*}]
    check_interface "ADC" $adc_ports south {Metal2 Metal4}
    set low [$die xMax]
    set high [$die xMin]
    foreach port $adc_ports {
      if {[dict exists $pin_places $port]} {
        lassign [dict get $pin_places $port] side layer xlo xhi
        set low [expr {min($low, $xlo)}]
        set high [expr {max($high, $xhi)}]
      }
    }
    set spread [expr {double($high - $low) / [$die dx]}]
    check [expr {$spread >= $adc_spread}] [format "ADC pins spread over %.0f%% of the south edge, at least %.0f%%" \
      [expr {100 * $spread}] [expr {100 * $adc_spread}]]

    set gap_ports {}
    foreach port [dict keys $pin_places] {
      if {$port ni $adc_ports} {
        lappend gap_ports $port
      }
    }
    check_interface "north gap" [lsort -dictionary $gap_ports] north {Metal2 Metal4} \
      [list [[$factor getBBox] xMax] [$die xMax]]

    # The top routes the gap on both layers, with a free track between pins
    set crowded {}
    set layer_counts {}
    foreach layer {Metal2 Metal4} {
      set centres {}
      foreach port $gap_ports {
        lassign [dict get $pin_places $port] side pin_layer xlo xhi
        if {$pin_layer eq $layer} {
          lappend centres [list [expr {($xlo + $xhi) / 2}] $port]
        }
      }
      set centres [lsort -integer -index 0 $centres]
      lappend layer_counts "[llength $centres] on $layer"
      for {set index 1} {$index < [llength $centres]} {incr index} {
        set distance [expr {[lindex $centres $index 0] - [lindex $centres $index-1 0]}]
        if {$distance < 2 * $::rules_track_x_pitch * $dbu - 1} {
          lappend crowded [lindex $centres $index 1]
        }
      }
    }
    check [expr {[llength $gap_ports] > 0 && [llength $crowded] == 0}] \
      "north gap pins [join $layer_counts {, }], with a free track between neighbours ([llength $crowded] closer[expr {[llength $crowded] ? ": [lrange $crowded 0 4]" : ""}])"
  }

  if {$stitched} {
    set expected {}
    for {set index 0} {$index < $partition_chains} {incr index} {
      lappend expected $index core ""
    }
    check [expr {[llength $scan_inputs] == $partition_chains}] "[llength $scan_inputs] scan inputs, $partition_chains wanted"
    check_chains $expected
  }
}

# ============================================================================
# Top floorplan
# ============================================================================

if {$level eq "psd_top"} {
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [partition_instances $::rules_partitions]]
  check [expr {[llength $partitions] == 4}] "[llength $partitions] partitions, 4 wanted"

  set previous ""
  foreach partition $partitions {
    set name [$partition getName]
    set box [$partition getBBox]
    check [expr {[$partition getOrient] eq "R0"}] "$name placed [$partition getOrient], wanted R0"
    set x [expr {[$box xMin] - [$die xMin]}]
    set y [expr {[$box yMin] - [$die yMin]}]
    set x_step [expr {round($::rules_track_x_pitch * $dbu)}]
    set y_step [expr {round($::rules_reserved_pitch * $dbu)}]
    check [expr {$x % $x_step == 0 && $y % $y_step == 0}] \
      "$name origin [um $x] [um $y] um on the track grid ($::rules_track_x_pitch um in x, $::rules_reserved_pitch um in y)"
    if {$previous ne ""} {
      set channel [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      check [expr {$channel >= 0 && $channel <= $max_channel}] \
        "channel [$previous getName] to $name [um $channel] um, at most [um $max_channel]"
      check [expr {[$box yMin] == [[$previous getBBox] yMin]}] "$name in a row with [$previous getName]"
    }
    set previous $partition
  }

  # Readout SRAMs in a row above the partitions, either side of the trunk
  # root, which is equidistant from the partitions' clock pins
  set readouts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [macros_of $readout_sram]]
  check [expr {[llength $readouts] == 2}] "[llength $readouts] readout SRAMs, 2 wanted"
  lassign [clock_trunk $::rules_partitions] trunk_nets trunk_pins
  set pin_x {}
  foreach partition $partitions {
    foreach iterm [trunk_input_iterms $partition] {
      if {"[$partition getName]/[[$iterm getMTerm] getName]" in $trunk_pins} {
        set box [$iterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $readouts] == 2 && [llength $pin_x] > 0} {
    lassign $readouts left right
    set root [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
    foreach readout $readouts {
      check [expr {[$readout getOrient] eq "R0"}] "readout SRAM [$readout getName] placed [$readout getOrient], wanted R0 (pins south)"
    }
    check [expr {[[$left getBBox] yMin] == [[$right getBBox] yMin]}] "readout SRAMs in a row"
    set above 1
    foreach partition $partitions {
      if {[[$left getBBox] yMin] < [[$partition getBBox] yMax]} {
        set above 0
      }
    }
    check $above "readout SRAMs in the strip above the partitions"

    # No readout SRAM, with its halo, stands over a partition's north pins:
    # the merge needs the strip's whole height there
    foreach readout $readouts {
      set keep [keep_out_of $readout]
      foreach partition $partitions {
        set xs {}
        set top [[$partition getBBox] yMax]
        foreach iterm [$partition getITerms] {
          if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
          set box [$iterm getBBox]
          if {[$box yMax] == $top} {
            lappend xs [$box xMin] [$box xMax]
          }
        }
        if {[llength $xs] == 0} {
          check 0 "[$partition getName] has no north pins"
          continue
        }
        set west [tcl::mathfunc::min {*}$xs]
        set east [tcl::mathfunc::max {*}$xs]
        check [expr {[lindex $keep 2] <= $west || [lindex $keep 0] >= $east}] \
          "readout SRAM [$readout getName] with its halo clear of the north pins of [$partition getName] ([um $west] to [um $east] um)"
      }
    }
    check [expr {[[$left getBBox] xMax] + $halo <= $root && $root <= [[$right getBBox] xMin] - $halo}] \
      "trunk root at [um $root] um clear of the readout SRAMs and their halos ([um [[$left getBBox] xMax]] to [um [[$right getBBox] xMin]] um free)"

    check_interface "core clock and reset" [ports_matching {clk_core rst_core_n}] north {Metal2 Metal4} \
      [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
  } elseif {[llength $pin_x] == 0} {
    check 0 "no partition clock pin reached by a trunk, so no trunk root"
  }

  for {set index 0} {$index < [llength $partitions]} {incr index} {
    set box [[lindex $partitions $index] getBBox]
    check_interface "ADC frames $index" [ports_matching [list "adc${index}_*"]] south {Metal2 Metal4} \
      [list [$box xMin] [$box xMax]]
  }
  check_interface "readout link" [ports_matching {link_* clk_link rst_link_n}] north {Metal2 Metal4}
  check_interface "APB3" [ports_matching {apb_* clk_apb rst_apb_n}] west {Metal3 Metal5}
  check_interface "scan" [ports_matching {scan_*}] west {Metal3 Metal5}

  if {$stitched} {
    set expected {}
    for {set index 0} {$index < 4 * $partition_chains} {incr index} {
      set partition [lindex $partitions [expr {$index / $partition_chains}]]
      set name [expr {$partition eq "" ? "none" : [$partition getName]}]
      lappend expected $index "" "$name/scan_in\[[expr {$index % $partition_chains}]\]"
    }
    foreach {index domain} $top_chains {
      lappend expected $index $domain ""
    }
    check [expr {[llength $scan_inputs] == [llength $expected] / 3}] \
      "[llength $scan_inputs] scan inputs, [expr {[llength $expected] / 3}] wanted"
    check_chains $expected
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$misses > 0} {
  fail "$misses of [expr {$misses + $passes}] checks missed"
}
puts "check_floorplan: PASS, $passes checks"
