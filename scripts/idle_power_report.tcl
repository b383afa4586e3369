# ============================================================================
# idle_power_report.tcl
# Standard-cell power of one activity window
# ============================================================================

# Run by scripts/idle_power.tcl in sta, with POWER_TOP_NETLIST,
# POWER_FIT_NETLIST, POWER_TOP_SPEF, POWER_FIT_SPEF (both may be empty, for
# parasitics from the netlist alone), POWER_SAIF, POWER_SCOPE and
# POWER_RESULT. It writes the power groups, in watts, to POWER_RESULT.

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

foreach name {PDK_ROOT FLOW_HOME SIGNOFF_SDC_TCL POWER_TOP_NETLIST POWER_FIT_NETLIST POWER_TOP_SPEF POWER_FIT_SPEF
              POWER_SAIF POWER_SCOPE POWER_RESULT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# ============================================================================
# Design at the typical corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty [need_file $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach sram {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
} {
  read_liberty [need_file $sram_dir/lib/${sram}_typ_1p20V_25C.lib]
}

set top_netlist [need_file $::env(POWER_TOP_NETLIST)]
set fit_netlist [need_file $::env(POWER_FIT_NETLIST)]
foreach netlist [list $top_netlist $fit_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
}
if {[catch {link_design psd_top} message]} {
  fail "cannot link psd_top: $message"
}

set handle [open $top_netlist r]
set partitions [regexp -all -inline -line {^\s*psd_fit\s+(\S+)\s*\(} [read $handle]]
close $handle
set partitions [lsort -unique [lsearch -all -inline -not -regexp $partitions {psd_fit}]]
if {[llength $partitions] == 0} {
  fail "$top_netlist instantiates no psd_fit"
}

# Parasitics of each level, the partition's once for each instance
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef [need_file $::env(POWER_TOP_SPEF)]
}
if {$::env(POWER_FIT_SPEF) ne ""} {
  foreach partition $partitions {
    read_spef -path $partition [need_file $::env(POWER_FIT_SPEF)]
  }
}

set ::clock_tree_built 1
read_sdc [need_file constraints/psd_top_func.sdc]
set_propagated_clock [all_clocks]

# ============================================================================
# Activity and power
# ============================================================================

if {[catch {read_saif -scope $::env(POWER_SCOPE) [need_file $::env(POWER_SAIF)]} message]} {
  fail "cannot read $::env(POWER_SAIF): $message"
}
report_activity_annotation

set report $::env(POWER_RESULT).rpt
report_power -digits 6 > $report
set handle [open $report r]
set text [read $handle]
close $handle
puts $text

# Group, internal, switching, leakage, total, in watts
set result ""
set number {[-+]?[0-9.]+(?:e[-+]?[0-9]+)?}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {[regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $text -> internal switching leakage total]} {
    append result "$group $internal $switching $leakage $total\n"
  } elseif {$group ni {Macro Pad}} {
    fail "no $group line in the power report ($report)"
  }
}
set handle [open $::env(POWER_RESULT) w]
puts -nonewline $handle $result
close $handle
