# ============================================================================
# netlist_support_probe.tcl
# The netlist support screen on a register joined to another input
# ============================================================================

# Run from the repository root:
#   PROBE_DIR=DIR openroad -no_init -exit tests/cases/rules/netlist_support_probe.tcl
# Two registers take two input ports through a buffer each, as the
# partition's port registers do, and drive two output ports. A copy of the
# netlist with a delay cell in front of one register and a buffer resized
# must keep every support (flow/netlist_support.tcl); a copy in which the
# first register's D is joined to the second port's net must differ in
# that register alone. Prints "netlist_support_probe: PASS" and exits 0
# only when both verdicts are right.

set srams     {}
source [file join [file dirname [info script]] probe_setup.tcl]
source $flow_dir/netlist_support.tcl
set def $probe_dir/netlist_support.def
set handle [probe_def_begin $def netlist_support_probe 60000 40000]
puts $handle "COMPONENTS 4 ;"
puts $handle "- u_buf0 sg13g2_buf_1 ;\n- u_buf1 sg13g2_buf_1 ;"
puts $handle "- u_reg0 sg13g2_dfrbp_1 ;\n- u_reg1 sg13g2_dfrbp_1 ;"
puts $handle "END COMPONENTS"
puts $handle "PINS 6 ;"
foreach {name direction} {clk INPUT rst_n INPUT in0 INPUT in1 INPUT out0 OUTPUT out1 OUTPUT} {
  puts $handle "- $name + NET $name + DIRECTION $direction + USE SIGNAL ;"
}
puts $handle "END PINS"
puts $handle "NETS 8 ;"
puts $handle "- clk ( PIN clk ) ( u_reg0 CLK ) ( u_reg1 CLK ) ;"
puts $handle "- rst_n ( PIN rst_n ) ( u_reg0 RESET_B ) ( u_reg1 RESET_B ) ;"
puts $handle "- in0 ( PIN in0 ) ( u_buf0 A ) ;\n- in1 ( PIN in1 ) ( u_buf1 A ) ;"
puts $handle "- d0 ( u_buf0 X ) ( u_reg0 D ) ;\n- d1 ( u_buf1 X ) ( u_reg1 D ) ;"
puts $handle "- out0 ( u_reg0 Q ) ( PIN out0 ) ;\n- out1 ( u_reg1 Q ) ( PIN out1 ) ;"
set block     [probe_def_read $handle $def]
set reference [netlist_support_lines]
puts "netlist_support_probe: reference: [join $reference {; }]"

# Buffered and resized: the same support
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_reg1/D] \
  -buffer_name probe_hold -net_name probe_hold_net
replace_cell [get_cells u_buf0] sg13g2_buf_4
set kept [netlist_support_differ $reference [netlist_support_lines]]

# u_reg0's D joined to the second port's buffer
set d [[$block findInst u_reg0] findITerm D]
$d disconnect
$d connect [$block findNet d1]
set moved [netlist_support_differ $reference [netlist_support_lines]]

puts "netlist_support_probe: buffered and resized: {$kept} differ; rejoined: {$moved} differ"
if {$kept ne {} || $moved ne {u_reg0}} {
  puts "netlist_support_probe: FAIL wanted {} and {u_reg0}"
  exit 1
}
puts "netlist_support_probe: PASS"
