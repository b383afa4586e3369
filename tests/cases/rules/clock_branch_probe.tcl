# ============================================================================
# clock_branch_probe.tcl
# Branches to far clock pins keep each register's clock gate
# ============================================================================

# Run from the repository root:
#   PROBE_DIR=DIR openroad -no_init -exit tests/cases/rules/clock_branch_probe.tcl
# A clock port feeds a free-running register through a buffer and a gated
# register through a clock gate, and a second clock port feeds a third
# register through a buffer; the registers stand 800 um east of their
# drivers and 10 um from each other, late after the window. The tree's
# branch step of the leaf balance (branch_far_clock_pins in
# flow/clock_groups.tcl) must give each free-running register a branch
# from its own port and leave the gated one behind its gate, so that every
# clock pin keeps its source in the netlist screen
# (flow/netlist_support.tcl).
# The screen must then name the gated register once its clock pin is
# joined to the port's net. Prints "clock_branch_probe: PASS" and exits 0
# only when all three verdicts are right.

set srams     {}
source [file join [file dirname [info script]] probe_setup.tcl]
source $flow_dir/netlist_support.tcl
source $flow_dir/clock_groups.tcl
set def $probe_dir/clock_branch.def
set handle [probe_def_begin $def clock_branch_probe 1000000 100000]
puts $handle "COMPONENTS 6 ;"
puts $handle "- u_buf sg13g2_buf_4 + PLACED ( 9600 45360 ) N ;"
puts $handle "- u_gate sg13g2_lgcp_1 + PLACED ( 9600 52920 ) N ;"
puts $handle "- u_free sg13g2_dfrbp_1 + PLACED ( 816000 45360 ) N ;"
puts $handle "- u_gated sg13g2_dfrbp_1 + PLACED ( 826080 45360 ) N ;"
puts $handle "- u_buf_b sg13g2_buf_4 + PLACED ( 9600 30240 ) N ;"
puts $handle "- u_other sg13g2_dfrbp_1 + PLACED ( 836160 45360 ) N ;"
puts $handle "END COMPONENTS"
puts $handle "PINS 8 ;"
foreach {name direction y} {clk INPUT 50000 clk_b INPUT 35000 rst_n INPUT 30000 en INPUT 60000 d INPUT 70000
                            q0 OUTPUT 40000 q1 OUTPUT 20000 q2 OUTPUT 60000} {
  set x [expr {$direction eq "INPUT" ? 0 : 1000000}]
  puts $handle "- $name + NET $name + DIRECTION $direction + USE SIGNAL"
  puts $handle "  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( $x $y ) N ;"
}
puts $handle "END PINS"
puts $handle "NETS 12 ;"
puts $handle "- clk ( PIN clk ) ( u_buf A ) ( u_gate CLK ) + USE CLOCK ;"
puts $handle "- clk_free ( u_buf X ) ( u_free CLK ) + USE CLOCK ;"
puts $handle "- clk_gated ( u_gate GCLK ) ( u_gated CLK ) + USE CLOCK ;"
puts $handle "- clk_b ( PIN clk_b ) ( u_buf_b A ) + USE CLOCK ;"
puts $handle "- clk_other ( u_buf_b X ) ( u_other CLK ) + USE CLOCK ;"
puts $handle "- en ( PIN en ) ( u_gate GATE ) ;"
puts $handle "- rst_n ( PIN rst_n ) ( u_free RESET_B ) ( u_gated RESET_B ) ( u_other RESET_B ) ;"
puts $handle "- d ( PIN d ) ( u_free D ) ( u_gated D ) ( u_other D ) ;"
puts $handle "- q0 ( u_free Q ) ( PIN q0 ) ;\n- q1 ( u_gated Q ) ( PIN q1 ) ;\n- q2 ( u_other Q ) ( PIN q2 ) ;"
set block [probe_def_read $handle $def]
set reference [netlist_support_lines]
puts "clock_branch_probe: reference: [join $reference {; }]"

# The three registers late after the window (rows of clock_group_arrivals)
set rows [lmap name {u_free u_gated u_other} {list clk [get_pins $name/CLK] 1.0}]
branch_far_clock_pins $rows 0.5 $::clock_branch_reach sg13g2_buf_8
set branched [expr {[[[[$block findInst u_free] findITerm CLK] getNet] getName] ne "clk_free" &&
                    [[[[$block findInst u_other] findITerm CLK] getNet] getName] ne "clk_other"}]
set kept [netlist_support_differ $reference [netlist_support_lines]]

# The gated register's clock pin joined to the port's net
set pin [[$block findInst u_gated] findITerm CLK]
$pin disconnect
$pin connect [$block findNet clk]
set moved [netlist_support_differ $reference [netlist_support_lines]]

puts "clock_branch_probe: free-running registers branched: $branched; after the branches: {$kept} differ; gated register on the port: {$moved} differ"
if {!$branched || $kept ne {} || $moved ne {clock:u_gated/CLK}} {
  puts "clock_branch_probe: FAIL wanted 1, {} and {clock:u_gated/CLK}"
  exit 1
}
puts "clock_branch_probe: PASS"
