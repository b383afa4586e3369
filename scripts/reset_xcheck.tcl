# ============================================================================
# reset_xcheck.tcl
# Four-state check of control outputs after reset
# ============================================================================

# Run from the repository root: tclsh scripts/reset_xcheck.tcl [-replace FILE]...
# A replacement file takes the place of the RTL file of the same name.

proc fail {message} {
  puts "reset_xcheck: FAIL $message"
  exit 1
}

set work_dir build/scripts/reset_xcheck
set replacements {}
foreach {option value} $argv {
  switch -- $option {
    -replace { lappend replacements $value }
    -work    { set work_dir $value }
    default  { fail "unknown option $option" }
  }
}

foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# ============================================================================
# Sources
# ============================================================================

set harness tests/cases/scripts/reset_xcheck_tb.v
set rtl_files [lsort [glob -nocomplain rtl/*.v]]
if {[llength $rtl_files] == 0} {
  fail "no RTL under rtl/ (run from the repository root)"
}

foreach replacement $replacements {
  if {![file readable $replacement]} {
    fail "cannot read $replacement"
  }
  set index [lsearch -exact $rtl_files rtl/[file tail $replacement]]
  if {$index < 0} {
    fail "$replacement replaces no file under rtl/"
  }
  set rtl_files [lreplace $rtl_files $index $index $replacement]
  puts "reset_xcheck: rtl/[file tail $replacement] replaced by $replacement"
}

# Kit models: the SRAM macros and the clock-gate cell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set models [list \
  $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v]
foreach file [concat $harness $models] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ============================================================================
# Compile
# ============================================================================

file mkdir $work_dir
set image $work_dir/reset_xcheck.vvp
file delete -force $image

# The cell models' edge-sensitive ifnone paths are unsupported in Icarus,
# so their specify blocks are left out, which makes every cell zero-delay.
set compile [list iverilog -g2012 -gno-specify -DFUNCTIONAL -I rtl -s reset_xcheck_tb -o $image \
  $harness {*}$rtl_files {*}$models]
if {[catch {exec {*}$compile 2>@1} output]} {
  puts $output
  fail "iverilog stopped"
}
if {![file exists $image]} {
  puts $output
  fail "iverilog wrote no image"
}

# ============================================================================
# Runs
# ============================================================================

set failures 0
foreach order {own together} {
  set log $work_dir/reset_xcheck_$order.log
  set status [catch {exec timeout 600 vvp -n $image +release=$order > $log 2>@1} message]
  set text [read [set channel [open $log]]]
  close $channel
  foreach line [split $text \n] {
    if {[string match reset_xcheck:* $line]} {
      puts $line
    }
  }

  set verdict ""
  set signals 0
  set samples 0
  regexp -line {^reset_xcheck: (\d+) signals, (\d+) samples, (\d+) unknown$} $text -> signals samples unknown
  regexp -line {^RESET_XCHECK (PASS|FAIL)$} $text -> verdict
  if {$status != 0} {
    puts "reset_xcheck: release $order: vvp ended with an error ($message)"
    incr failures
  } elseif {$verdict ne "PASS" || $samples == 0} {
    puts "reset_xcheck: release $order: FAIL (see $log)"
    incr failures
  } else {
    puts "reset_xcheck: release $order: pass, $signals signals known in $samples samples"
  }
}

if {$failures > 0} {
  fail "$failures of 2 runs"
}
puts "reset_xcheck: PASS"
