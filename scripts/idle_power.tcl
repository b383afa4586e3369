# ============================================================================
# idle_power.tcl
# Idle against workload standard-cell power
# ============================================================================

# Run from the repository root: tclsh scripts/idle_power.tcl
# Reads final.v and final_typ.spef of build/flow/psd_top and build/flow/psd_fit
# (IDLE_TOP_DIR and IDLE_FIT_DIR move them). Work files go to
# build/scripts/idle_power (IDLE_WORK). IDLE_BREAKDOWN=1 adds a table of both
# runs' power by level, unit and cell class (breakdown.txt in the work folder).
# Verilator builds with NUM_CORES jobs (default 4).

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

proc read_file {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# The specification's idle limit, as a share of the workload's power
set idle_limit 0.15

set top_dir  [setting IDLE_TOP_DIR build/flow/psd_top]
set fit_dir  [setting IDLE_FIT_DIR build/flow/psd_fit]
set work_dir [setting IDLE_WORK build/scripts/idle_power]
file mkdir $work_dir

foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach tool {yosys verilator sta timeout signoff} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {![info exists ::env(SIGNOFF_SDC_TCL)]} {
  set ::env(SIGNOFF_SDC_TCL) [file normalize [file dirname [exec realpath [lindex [auto_execok signoff] 0]]]/../sdc.tcl]
}

set top_netlist [need_file $top_dir/final.v]
set fit_netlist [need_file $fit_dir/final.v]
set top_spef    [need_file $top_dir/final_typ.spef]
set fit_spef    [need_file $fit_dir/final_typ.spef]
puts "idle_power: netlists $top_netlist, $fit_netlist"
puts "idle_power: parasitics $top_spef, $fit_spef"

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set srams [list \
  $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v]
foreach file $srams {
  need_file $file
}

set harness_dir tests/cases/scripts
set jobs [setting NUM_CORES 4]
set verilator_flags [list --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
                     -j $jobs --build-jobs $jobs]
set runs {idle workload}

# Runs one simulation and reads its FIGURE lines and error lines
proc simulate {simulation log arguments} {
  set status [catch {exec timeout 14400 $simulation {*}$arguments >& $log}]
  set text [read_file $log]
  set figures {}
  foreach {line name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)$} $text] {
    dict set figures $name $value
  }
  set errors [regexp -all -line {^(ERROR|BENCH FAIL|%Error)|^idle_power: ERROR} $text]
  return [list $status $errors $figures $text]
}

# Response lines up to a time, in picoseconds
proc responses {path limit_ps} {
  set lines {}
  foreach line [split [read_file $path] \n] {
    if {$line eq ""} continue
    if {[lindex $line 0] > $limit_ps} break
    lappend lines $line
  }
  return $lines
}

# ============================================================================
# Testbench on the RTL
# ============================================================================

# The testbench runs on the RTL, and every change at the ports of psd_top is
# recorded. Verilator 5.046 stops with an internal error (V3Localize) when it
# traces a netlist under this testbench, so the netlists are simulated on the
# recorded ports instead, and their outputs are held to the RTL's.
set rtl_dir $work_dir/rtl
file delete -force $rtl_dir
set start [clock seconds]
if {[catch {exec verilator {*}$verilator_flags -Itb -Irtl --top-module idle_power_tb -Mdir $rtl_dir -o simulation \
      $harness_dir/idle_power_tb.v $harness_dir/idle_power_ports.v tb/psd_tb.sv {*}[lsort [glob rtl/*.v]] \
      $platform_dir/verilog/sg13g2_stdcell.v {*}$srams >& $work_dir/rtl_compile.log}]} {
  fail "Verilator could not build the RTL testbench ($work_dir/rtl_compile.log)"
}
puts "idle_power: RTL testbench built in [expr {[clock seconds] - $start}] s"

foreach run $runs {
  set stimulus($run) $work_dir/$run.stimulus
  set response($run) $work_dir/rtl_$run.response
  file delete -force $stimulus($run) $response($run)
  lassign [simulate $rtl_dir/simulation $work_dir/rtl_$run.log \
    [list +test=$run +record_inputs=$stimulus($run) +record_outputs=$response($run)]] status errors figures text
  if {$status != 0 || $errors > 0 || ![regexp -line {^BENCH PASS$} $text]} {
    fail "the RTL run test=$run fails ($work_dir/rtl_$run.log)"
  }
  foreach edge {start end} {
    if {![dict exists $figures ${run}_${edge}_ns]} {
      fail "the RTL run test=$run prints no FIGURE ${run}_${edge}_ns"
    }
    set window($run,$edge) [dict get $figures ${run}_${edge}_ns]
  }
  if {$window($run,end) <= $window($run,start)} {
    fail "empty window in test=$run: $window($run,start) to $window($run,end) ns"
  }
  need_file $stimulus($run)
  need_file $response($run)
  puts "idle_power: test=$run window $window($run,start) to $window($run,end) ns, ports recorded"
}

# ============================================================================
# Netlist simulation
# ============================================================================

# Cell models from the typical Liberty, with the clock gate's own model
set cell_models $work_dir/cells.v
set liberty [need_file $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cell_models" \
      >& $work_dir/cells.log}]} {
  fail "yosys could not write cell models ($work_dir/cells.log)"
}

set gate_dir $work_dir/netlist
file delete -force $gate_dir
set start [clock seconds]
if {[catch {exec verilator {*}$verilator_flags --trace-saif --top-module idle_power_replay -Mdir $gate_dir \
      -o simulation $harness_dir/idle_power_replay.v $harness_dir/idle_power_ports.v $cell_models \
      $harness_dir/idle_power_cells.v $top_netlist $fit_netlist {*}$srams >& $work_dir/netlist_compile.log}]} {
  fail "Verilator could not build the netlist replay ($work_dir/netlist_compile.log)"
}
puts "idle_power: netlist replay built in [expr {[clock seconds] - $start}] s"

foreach run $runs {
  set saif($run) $work_dir/$run.saif
  set replayed $work_dir/netlist_$run.response
  file delete -force $saif($run) $replayed
  set start [clock seconds]
  lassign [simulate $gate_dir/simulation $work_dir/netlist_$run.log [list +replay_inputs=$stimulus($run) \
    +record_outputs=$replayed +dump_file=$saif($run) +dump_from_ns=$window($run,start) \
    +dump_to_ns=$window($run,end)]] status errors figures text
  if {$status != 0 || $errors > 0 || ![regexp -line {^idle_power: activity to } $text]} {
    fail "the netlist replay of test=$run fails ($work_dir/netlist_$run.log)"
  }

  # Every output change up to the window's end must be the RTL's
  set limit_ps [expr {round(($window($run,end) + 1.0) * 1000.0)}]
  set expected [responses $response($run) $limit_ps]
  set seen     [responses [need_file $replayed] $limit_ps]
  if {[llength $expected] == 0} {
    fail "the RTL run test=$run shows no output change"
  }
  for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $seen $index] ne [lindex $expected $index]} {
      fail "netlist outputs in test=$run differ from the RTL's at line [expr {$index + 1}]:\
        \"[lindex $seen $index]\" where \"[lindex $expected $index]\" was expected"
    }
  }
  if {[llength $seen] != [llength $expected]} {
    fail "the netlist in test=$run changes its outputs [llength $seen] times, the RTL [llength $expected] times"
  }
  need_file $saif($run)
  puts "idle_power: test=$run replayed on the netlists in [expr {[clock seconds] - $start}] s,\
    [llength $expected] output changes equal to the RTL's"
}

# ============================================================================
# Power
# ============================================================================

puts "idle_power: activity of every cell pin from the zero-delay netlist replay, so glitches are not counted"

# Both windows are timed at once, each in its own sta
set breakdown [setting IDLE_BREAKDOWN 0]
set start [clock seconds]
foreach run $runs {
  set result($run) $work_dir/$run.power
  set groups_file($run) ""
  if {$breakdown} {
    set groups_file($run) $work_dir/$run.breakdown
  }
  file delete -force $result($run) $work_dir/$run.breakdown
  set window_ps [expr {round(($window($run,end) + 1.0 - $window($run,start)) * 1000.0)}]
  set report($run) [open "|env POWER_TOP_NETLIST=$top_netlist POWER_FIT_NETLIST=$fit_netlist\
    POWER_TOP_SPEF=$top_spef POWER_FIT_SPEF=$fit_spef POWER_SAIF=$saif($run) POWER_SCOPE=idle_power_replay/dut\
    POWER_WINDOW_PS=$window_ps POWER_RESULT=$result($run) POWER_BREAKDOWN=$groups_file($run) sta -no_init -exit scripts/idle_power_report.tcl\
    >& $work_dir/power_$run.log" w]
}

foreach run $runs {
  set status [catch {close $report($run)}]
  foreach line [split [read_file $work_dir/power_$run.log] \n] {
    if {[regexp {^idle_power: } $line]} {
      puts "$line (test=$run)"
    }
  }
  if {$status != 0 || ![file exists $result($run)]} {
    fail "no power for test=$run ($work_dir/power_$run.log)"
  }

  # Sequential, combinational and clock groups hold every standard cell
  set cell_sum 0.0
  set groups($run,Macro) 0.0
  foreach line [split [string trim [read_file $result($run)]] \n] {
    lassign $line group internal switching leakage total
    if {$group in {Sequential Combinational Clock}} {
      set cell_sum [expr {$cell_sum + $total}]
    }
    set groups($run,$group) $total
  }
  set power($run) [expr {$cell_sum * 1000.0}]
  puts [format "idle_power: test=%-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f),\
    macros %.3f mW" $run $power($run) [expr {$groups($run,Sequential) * 1e3}] \
    [expr {$groups($run,Combinational) * 1e3}] [expr {$groups($run,Clock) * 1e3}] \
    [expr {$groups($run,Macro) * 1e3}]]
}

puts "idle_power: power from the typical corner in [expr {[clock seconds] - $start}] s"

# ============================================================================
# Breakdown
# ============================================================================

# Rows of level, unit and class with the idle and workload power in mW. The
# engine's sub-units are kept apart, and the CTS trees of each root are
# summed. Clock names are dropped, since a gated branch keeps its source's.
if {$breakdown} {
  set keys {}
  foreach run $runs {
    foreach line [split [string trim [read_file [need_file $groups_file($run)]]] \n] {
      lassign $line level unit class domain total count
      set key [list $level $unit $class]
      if {![info exists group_cells($key)]} {
        lappend keys $key
        set group_cells($key) 0
        foreach other $runs {
          set group_share($key,$other) 0.0
          set group_seen($key,$other) 0
        }
      }
      set group_share($key,$run) [expr {$group_share($key,$run) + $total * 1e3}]
      incr group_seen($key,$run) $count
      set group_cells($key) [expr {max($group_cells($key), $group_seen($key,$run))}]
    }
  }
  set table [format "%-8s %-34s %-9s %9s %9s %7s" level unit class idle_mw work_mw cells]
  foreach key [lsort $keys] {
    append table \n [format "%-8s %-34s %-9s %9.3f %9.3f %7d" {*}$key $group_share($key,idle) $group_share($key,workload) \
      $group_cells($key)]
  }
  set handle [open $work_dir/breakdown.txt w]
  puts $handle $table
  close $handle
  puts $table
  puts "idle_power: breakdown in $work_dir/breakdown.txt"
}

# ============================================================================
# Verdict
# ============================================================================

if {$power(workload) <= 0.0} {
  fail "the workload shows no standard-cell power"
}
set ratio [expr {$power(idle) / $power(workload)}]
puts [format "idle_power: idle_mw %.3f workload_mw %.3f ratio %.1f%% (limit %.0f%%)" \
  $power(idle) $power(workload) [expr {100.0 * $ratio}] [expr {100.0 * $idle_limit}]]
if {$ratio > $idle_limit} {
  fail "idle power is over its limit"
}
puts "idle_power: PASS"
