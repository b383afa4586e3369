# ============================================================================
# idle_power.tcl
# Idle against workload standard-cell power
# ============================================================================

# Run from the repository root: tclsh scripts/idle_power.tcl
# Reads final.v and final_typ.spef of build/flow/psd_top and build/flow/psd_fit
# (IDLE_TOP_DIR and IDLE_FIT_DIR move them). Work files go to
# build/scripts/idle_power (IDLE_WORK).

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

set harness  tests/cases/scripts/idle_power_tb.v
set bench    tb/psd_tb.sv
set verilator_flags {--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL
                     -Itb -Irtl --top-module idle_power_tb -j 4 --build-jobs 4}
set runs {idle workload}

# Reads the testbench's FIGURE lines and its verdict from a run's log
proc run_bench {simulation log arguments} {
  set status [catch {exec timeout 14400 $simulation {*}$arguments >& $log}]
  set text [read_file $log]
  set figures {}
  foreach {line name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)$} $text] {
    dict set figures $name $value
  }
  set errors [regexp -all -line {^(ERROR|BENCH FAIL|%Error)} $text]
  return [list $status $errors $figures]
}

# ============================================================================
# Windows
# ============================================================================

# The RTL gives the windows quickly. The netlist runs are then held to the
# same figures, so they ran the same cycles.
set rtl_dir $work_dir/rtl
file delete -force $rtl_dir
if {[catch {exec verilator {*}$verilator_flags -Mdir $rtl_dir -o simulation $harness $bench \
      {*}[lsort [glob rtl/*.v]] $platform_dir/verilog/sg13g2_stdcell.v {*}$srams >& $work_dir/rtl_compile.log}]} {
  fail "Verilator could not build the RTL testbench ($work_dir/rtl_compile.log)"
}

foreach run $runs {
  lassign [run_bench $rtl_dir/simulation $work_dir/rtl_$run.log [list +test=$run]] status errors figures
  if {$status != 0 || $errors > 0} {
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
  puts "idle_power: test=$run window $window($run,start) to $window($run,end) ns"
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
if {[catch {exec verilator {*}$verilator_flags --trace-saif -Mdir $gate_dir -o simulation \
      tests/cases/scripts/idle_power.vlt $harness $bench $cell_models tests/cases/scripts/idle_power_cells.v \
      $top_netlist $fit_netlist {*}$srams >& $work_dir/netlist_compile.log}]} {
  fail "Verilator could not build the netlist testbench ($work_dir/netlist_compile.log)"
}
puts "idle_power: netlist testbench built in [expr {[clock seconds] - $start}] s"

foreach run $runs {
  set saif $work_dir/$run.saif
  file delete -force $saif
  set start [clock seconds]
  lassign [run_bench $gate_dir/simulation $work_dir/netlist_$run.log [list +test=$run +dump_file=$saif \
    +dump_from_ns=$window($run,start) +dump_to_ns=$window($run,end)]] status errors figures
  if {$status != 0 || $errors > 0} {
    fail "the netlist run test=$run fails ($work_dir/netlist_$run.log)"
  }
  foreach edge {start end} {
    if {![dict exists $figures ${run}_${edge}_ns] || [dict get $figures ${run}_${edge}_ns] != $window($run,$edge)} {
      fail "the netlist run test=$run does not repeat the RTL's FIGURE ${run}_${edge}_ns"
    }
  }

  # Verilator counts from $dumpvars but gives the duration from time 0, so
  # the header is set to the window (1 ps units)
  set text [read_file [need_file $saif]]
  set duration [expr {round(($window($run,end) + 1.0 - $window($run,start)) * 1000.0)}]
  if {[regsub {\(TIMESCALE 1ps\)\s*\(DURATION \d+\)} $text "(TIMESCALE 1ps)\n(DURATION $duration)" text] != 1} {
    fail "$saif has no 1 ps TIMESCALE and DURATION header"
  }
  set handle [open $saif w]
  puts -nonewline $handle $text
  close $handle
  puts "idle_power: test=$run simulated on the netlist in [expr {[clock seconds] - $start}] s"
}

# ============================================================================
# Power
# ============================================================================

foreach run $runs {
  set result $work_dir/$run.power
  file delete -force $result
  set status [catch {exec env POWER_TOP_NETLIST=$top_netlist POWER_FIT_NETLIST=$fit_netlist \
    POWER_TOP_SPEF=$top_spef POWER_FIT_SPEF=$fit_spef POWER_SAIF=$work_dir/$run.saif \
    POWER_SCOPE=idle_power_tb/bench/dut POWER_RESULT=$result \
    sta -no_init -exit scripts/idle_power_report.tcl >& $work_dir/power_$run.log}]
  if {$status != 0 || ![file exists $result]} {
    fail "no power for test=$run ($work_dir/power_$run.log)"
  }
  foreach line [split [read_file $work_dir/power_$run.log] \n] {
    if {[regexp {annotated|Annotated} $line]} {
      puts "idle_power: test=$run $line"
    }
  }

  # Sequential, combinational and clock groups hold every standard cell
  set cells 0.0
  set groups($run,Macro) 0.0
  foreach line [split [string trim [read_file $result]] \n] {
    lassign $line group internal switching leakage total
    if {$group in {Sequential Combinational Clock}} {
      set cells [expr {$cells + $total}]
    }
    set groups($run,$group) $total
  }
  set power($run) [expr {$cells * 1000.0}]
  puts [format "idle_power: test=%-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
    $run $power($run) [expr {$groups($run,Sequential) * 1e3}] [expr {$groups($run,Combinational) * 1e3}] \
    [expr {$groups($run,Clock) * 1e3}] [expr {$groups($run,Macro) * 1e3}]]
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
