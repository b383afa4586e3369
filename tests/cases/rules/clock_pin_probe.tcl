# ============================================================================
# clock_pin_probe.tcl
# The clock pin limit check and the clock load split on a small placement
# ============================================================================

# Run from the repository root:
#   PROBE_DIR=DIR openroad -no_init -exit tests/cases/rules/clock_pin_probe.tcl
# A sg13g2_buf_16 drives the two clock pins of a readout FIFO SRAM at the
# west end of a 4 mm strip and six registers 1.5 to 3.3 mm east of them,
# the shape of the top's FIFO clock net. On wire estimates:
# 1. unsplit, the SRAM's clock pins are far over their 0.5952 ns limit at
#    slow, and the check (flow/clock_pin_limits.tcl) must name both;
# 2. split into two groups (size_clock_buffers, flow/repair.tcl), the SRAM
#    pins must get a buffer apart from the registers and end within their
#    limit, which the check must then pass.
# Prints "clock_pin_probe: PASS" and exits 0 only when both hold.

set flow_dir [file normalize flow]
set srams    RM_IHPSG13_2P_256x32_c2_bm_bist
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
source $flow_dir/clock_pin_limits.tcl

set probe_dir $::env(PROBE_DIR)
file mkdir $probe_dir
set def $probe_dir/clock_pin_probe.def
set registers {1900 2350 2636 2954 3000 3653}
set handle [open $def w]
puts $handle "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN clock_pin_probe ;"
puts $handle "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 4000000 600000 ) ;"
puts $handle "COMPONENTS [expr {2 + [llength $registers]}] ;"
puts $handle "- u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 100000 100000 ) N ;"
puts $handle "- u_drv sg13g2_buf_16 + PLACED ( 2000000 30000 ) N ;"
set index 0
foreach x $registers {
  puts $handle "- r$index sg13g2_dfrbp_1 + PLACED ( [expr {$x * 1000}] 30000 ) N ;"
  incr index
}
puts $handle "END COMPONENTS\nPINS 1 ;\n- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;\nEND PINS"
puts $handle "NETS 2 ;\n- clk ( PIN clk ) ( u_drv A ) ;"
puts -nonewline $handle "- ram_clk ( u_drv X ) ( u_ram A_CLK ) ( u_ram B_CLK )"
for {set index 0} {$index < [llength $registers]} {incr index} {
  puts -nonewline $handle " ( r$index CLK )"
}
puts $handle " ;\nEND NETS\nEND DESIGN"
close $handle

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $def
create_clock -name clk -period 7.5 [get_ports clk]
set_propagated_clock [all_clocks]
source $flow_dir/wire_rc.tcl
estimate_parasitics -placement

set failed 0
set ram_pins {u_ram/A_CLK u_ram/B_CLK}
set over [lsort [lmap item [clock_pins_over_limit 0.150] {lindex $item 0}]]
if {$over ne $ram_pins} {
  puts "clock_pin_probe: FAIL unsplit, the check named {$over}, not {$ram_pins}"
  incr failed
}

set driver [[[ord::get_db_block] findInst u_drv] findITerm X]
split_clock_loads $driver 2 sg13g2_buf_8
estimate_parasitics -placement
set ram_net [[[[ord::get_db_block] findInst u_ram] findITerm A_CLK] getNet]
set shared [lmap iterm [$ram_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "u_ram"} continue
  [$iterm getInst] getName
}]
if {[llength $shared] > 0} {
  puts "clock_pin_probe: FAIL split, the SRAM's clock buffer also drives {$shared}"
  incr failed
}
set over [clock_pins_over_limit 0.150]
if {[llength $over] > 0} {
  puts "clock_pin_probe: FAIL split, clock pins still over their limit: $over"
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "clock_pin_probe: PASS"
