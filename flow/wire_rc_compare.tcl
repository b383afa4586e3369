# ============================================================================
# wire_rc_compare.tcl
# Global-route estimates against extraction, net by net
# ============================================================================

# RC_STEP extracted times the routed database (RC_DB) on its slow
# extraction and picks the nets, estimated times the global route (RC_GR_DB)
# on the estimates of one RC file (RC_FILE, named RC_NAME), and report
# compares them. Tables go to RC_DIR.
set step $::env(RC_STEP)
set dir  $::env(RC_DIR)
if {$step ni {extracted estimated report}} {
  error "wire rc compare: no step $step"
}
set net_count 1000

# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------

# Names lose their escapes, so that SPEF, database and timer names meet
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Total capacitance (fF) and the sum of the resistors (ohm) of every net
proc spef_nets {path} {
  set scale    1.0
  set cap_unit 1.0
  set names  [dict create]
  set totals [dict create]
  set net    ""
  set in_res 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set in_res 0
      if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
      } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set cap_unit [expr {$value * [dict get {FF 1.0 PF 1e3} [string toupper $unit]]}]
      } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
        dict set names *$index [plain $name]
      } elseif {[string match "\*D_NET *" $line]} {
        set fields [regexp -all -inline {\S+} $line]
        set net [lindex $fields 1]
        set net [expr {[dict exists $names $net] ? [dict get $names $net] : [plain $net]}]
        dict set totals $net [list [expr {$cap_unit * [lindex $fields 2]}] 0.0]
      } elseif {$line eq "*RES"} {
        set in_res 1
      }
    } elseif {$in_res} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 4} {
        lassign [dict get $totals $net] capacitance resistance
        dict set totals $net [list $capacitance [expr {$resistance + $scale * [lindex $fields 3]}]]
      }
    }
  }
  close $handle
  return $totals
}

proc write_totals {path totals} {
  set handle [open $path w]
  puts $handle "net,capacitance_ff,resistance_ohm"
  dict for {name values} $totals {
    puts $handle [format "%s,%.4f,%.3f" $name {*}$values]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

# The slow corner alone, with the stages' constraints
proc open_design {db} {
  read_db $db
  set block [ord::get_db_block]
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  define_corners slow
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram [lsort -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
  }]] {
    read_liberty -corner slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

proc driver_pin {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [sta::find_pin [$bterm getName]]
    }
  }
  return ""
}

# Wire capacitance (fF) and the longest driver-to-load wire delay (ps) of
# each listed net
proc net_timing {nets} {
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  set values [dict create]
  dict for {name db_name} $nets {
    set pin [driver_pin [$block findNet $db_name]]
    set net [$pin net]
    set delay 0.0
    foreach load [sta::net_load_pins $net] {
      foreach edge [get_timing_edges -from $pin -to $load] {
        foreach property {delay_max_rise delay_max_fall} {
          set delay [expr {max($delay, 1e3 * [get_property $edge $property])}]
        }
      }
    }
    dict set values $name [list [expr {1e15 * [$net wire_capacitance $scene max]}] $delay]
  }
  return $values
}

proc write_table {path nets timing totals} {
  set handle [open $path w]
  puts $handle "net,capacitance_ff,resistance_ohm,delay_ps"
  dict for {name db_name} $nets {
    if {![dict exists $totals $name]} {
      error "wire rc compare: net $name has no parasitics"
    }
    lassign [dict get $timing $name] capacitance delay
    puts $handle [format "%s,%.4f,%.3f,%.4f" $name $capacitance [lindex [dict get $totals $name] 1] $delay]
  }
  close $handle
}

proc write_slack {path} {
  set handle [open $path w]
  puts $handle [format "%.4f %.4f" [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  close $handle
}

# ----------------------------------------------------------------------------
# Extracted routed database
# ----------------------------------------------------------------------------

if {$step eq "extracted"} {
  set_thread_count $::env(NUM_CORES)
  open_design $::env(RC_DB)
  set block [ord::get_db_block]

  # As flow/extract.tcl takes the slow corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $dir/extracted_slow.spef
  read_spef $dir/extracted_slow.spef
  write_slack $dir/extracted_slack.txt

  # Of the nets on failing setup paths (driver slack below zero), those
  # with the most wire. The nets of the worst slack alone are mostly local
  # nets of a few fF, whose relative error says little.
  set scene [sta::cmd_scene]
  set failing [list]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set pin [driver_pin $net]
    if {$pin eq "" || [llength [sta::net_load_pins [$pin net]]] == 0} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    lappend failing [list [$net getName] [[$pin net] wire_capacitance $scene max]]
  }
  if {[llength $failing] < $net_count} {
    error "wire rc compare: [llength $failing] nets on failing setup paths, fewer than $net_count"
  }
  set failing [lsort -real -decreasing -index 1 $failing]
  set nets [dict create]
  foreach entry [lrange $failing 0 [expr {$net_count - 1}]] {
    dict set nets [plain [lindex $entry 0]] [lindex $entry 0]
  }
  puts [format "wire rc compare: %d nets on failing setup paths, the %d largest from %.1f to %.1f fF" \
    [llength $failing] $net_count [expr {1e15 * [lindex $failing 0 1]}] [expr {1e15 * [lindex $failing [expr {$net_count - 1}] 1]}]]
  set handle [open $dir/nets.txt w]
  dict for {name db_name} $nets {
    puts $handle $db_name
  }
  close $handle
  set totals [spef_nets $dir/extracted_slow.spef]
  write_totals $dir/extracted_all.csv $totals
  write_table $dir/extracted.csv $nets [net_timing $nets] $totals
}

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------

# The router's own routes stored in the database serve. Guides read back
# from route.guide stop the estimate from the routes (GRT-0008), and the
# worst slack then read +0.055 ns where the stage had read -0.398 ns.
if {$step eq "estimated"} {
  set_thread_count $::env(NUM_CORES)
  open_design $::env(RC_GR_DB)
  source $::env(RC_FILE)
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set name $::env(RC_NAME)
  estimate_parasitics -global_routing -spef_file $dir/${name}_slow.spef
  write_slack $dir/${name}_slack.txt
  set nets [dict create]
  set handle [open $dir/nets.txt]
  foreach db_name [split [string trim [read $handle]] \n] {
    dict set nets [plain $db_name] $db_name
  }
  close $handle
  set totals [spef_nets $dir/${name}_slow.spef]
  write_totals $dir/${name}_all.csv $totals
  write_table $dir/$name.csv $nets [net_timing $nets] $totals
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc read_table {path} {
  set table [dict create]
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  return $table
}

# Median and 90th percentile of the magnitude, the worst error with its
# sign, and the mean as the bias
proc spread {errors} {
  set count [llength $errors]
  set sizes [lsort -real [lmap error $errors {expr {abs($error)}}]]
  set worst 0.0
  foreach error $errors {
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return [list [lindex $sizes [expr {$count / 2}]] [lindex $sizes [expr {int(0.9 * $count)}]] $worst \
    [expr {[tcl::mathop::+ 0.0 {*}$errors] / $count}] $count]
}

if {$step eq "report"} {
  set extracted [read_table $dir/extracted.csv]
  set names     [split $::env(RC_NAMES)]
  set lines [list]
  lappend lines "Generated by flow/wire_rc_compare.tcl (make wire-rc-compare): global-route estimates"
  lappend lines "of [file tail $::env(RC_GR_DB)] against the slow extraction of [file tail $::env(RC_DB)], run $::env(RC_RUN)."
  lappend lines "Nets: of the signal nets whose drivers have negative setup slack at slow on the extraction, the [dict size $extracted]"
  lappend lines "with the most extracted wire capacitance."
  lappend lines "Errors are estimate over extraction less one (capacitance, resistance, delay of nets whose"
  lappend lines "extracted wire delay is 1 ps or more) or estimate less extraction (delay, ps). Slow corner."
  lappend lines ""
  lappend lines [format "%-8s %-22s %6s %9s %9s %9s %9s" Estimate Quantity Nets Median p90 Worst Bias]
  foreach name $names {
    set estimated [read_table $dir/$name.csv]
    foreach {quantity index kind} {capacitance 0 ratio resistance 1 ratio "wire delay" 2 ratio "wire delay, ps" 2 difference} {
      set errors [list]
      dict for {net values} $extracted {
        set reference [lindex $values $index]
        set estimate  [lindex [dict get $estimated $net] $index]
        if {$kind eq "difference"} {
          lappend errors [expr {$estimate - $reference}]
        } elseif {$index < 2 ? $reference > 0 : $reference >= 1.0} {
          lappend errors [expr {$estimate / $reference - 1.0}]
        }
      }
      lassign [spread $errors] median p90 worst bias count
      if {$kind eq "ratio"} {
        lappend lines [format "%-8s %-22s %6d %8.1f%% %8.1f%% %+8.1f%% %+8.1f%%" $name $quantity $count \
          [expr {100 * $median}] [expr {100 * $p90}] [expr {100 * $worst}] [expr {100 * $bias}]]
      } else {
        lappend lines [format "%-8s %-22s %6d %9.2f %9.2f %+9.2f %+9.2f" $name $quantity $count $median $p90 $worst $bias]
      }
    }
  }

  # Every net with parasitics in both, by its extracted wire capacitance
  set extracted_all [read_table $dir/extracted_all.csv]
  lappend lines ""
  lappend lines "Every net by its extracted wire capacitance: median error, and the error of the sum."
  lappend lines [format "%-8s %-12s %6s %9s %9s %9s %9s" Estimate "Wire, fF" Nets "C median" "C sum" "R median" "R sum"]
  foreach name $names {
    set estimated [read_table $dir/${name}_all.csv]
    foreach {low high} {0 5 5 20 20 50 50 100 100 1e9 0 1e9} {
      set capacitance_errors [list]
      set resistance_errors  [list]
      set sums {0.0 0.0 0.0 0.0}
      dict for {net values} $extracted_all {
        lassign $values capacitance resistance
        if {$capacitance < $low || $capacitance >= $high || $resistance <= 0 || ![dict exists $estimated $net]} continue
        lassign [dict get $estimated $net] estimate_capacitance estimate_resistance
        lappend capacitance_errors [expr {$estimate_capacitance / $capacitance - 1.0}]
        lappend resistance_errors  [expr {$estimate_resistance / $resistance - 1.0}]
        set sums [lmap sum $sums value [list $capacitance $estimate_capacitance $resistance $estimate_resistance] {
          expr {$sum + $value}
        }]
      }
      set capacitance_errors [lsort -real $capacitance_errors]
      set resistance_errors  [lsort -real $resistance_errors]
      set count [llength $capacitance_errors]
      set range [expr {$high > 1e6 ? ($low > 0 ? "$low and more" : "all") : "$low to $high"}]
      lappend lines [format "%-8s %-12s %6d %+8.1f%% %+8.1f%% %+8.1f%% %+8.1f%%" $name $range $count \
        [expr {100 * [lindex $capacitance_errors [expr {$count / 2}]]}] [expr {100 * ([lindex $sums 1] / [lindex $sums 0] - 1)}] \
        [expr {100 * [lindex $resistance_errors [expr {$count / 2}]]}] [expr {100 * ([lindex $sums 3] / [lindex $sums 2] - 1)}]]
    }
  }

  lappend lines ""
  lappend lines [format "%-10s %10s %10s" Parasitics "WNS, ns" "TNS, ns"]
  foreach name [concat extracted $names] {
    set handle [open $dir/${name}_slack.txt]
    lassign [read $handle] wns tns
    close $handle
    lappend lines [format "%-10s %10.3f %10.3f" $name $wns $tns]
  }
  set handle [open $::env(RC_REPORT) w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
