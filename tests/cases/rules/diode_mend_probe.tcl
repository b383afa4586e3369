# ============================================================================
# diode_mend_probe.tcl
# The diode join mend on a routed port whose diode stands off the pin's track
# ============================================================================

# Run from the repository root:
#   PROBE_DIR=DIR openroad -no_init -exit tests/cases/rules/diode_mend_probe.tcl
# A small block of six rows has three input ports on Metal2 at the south
# edge, two tracks apart, as the partition's ADC pins stand. The middle one
# drives a buffer in the fourth row and has its diode 4.3 um east of its
# track in the first row, where a diode legalized beside the pin stood; a
# cell fills the site in line with it there. Its neighbours drive buffers
# in the sixth row and have no diode. The block is routed by the flow's
# global and detailed router. The join check (flow/diode_join.tcl) must
# find all three ports unprotected, and the mend of the partition's finish
# stage (mend_diode_joins with ports, two rounds) must end with each of
# them protected and no route violation. Prints "diode_mend_probe: PASS"
# and exits 0 only then.

set srams     {}
source [file join [file dirname [info script]] probe_setup.tcl]
source $flow_dir/detailed_route.tcl
source $flow_dir/diode_join.tcl

# Die 60 x 40 um, six rows from 7.56 um up, as the partition's core margin
set def $probe_dir/diode_mend.def
set handle [probe_def_begin $def diode_mend_probe 60000 40000]
for {set row 0} {$row < 6} {incr row} {
  set orient [expr {$row % 2 ? "FS" : "N"}]
  puts $handle "ROW row$row CoreSite 0 [expr {7560 + $row * 3780}] $orient DO 125 BY 1 STEP 480 0 ;"
}
puts $handle "COMPONENTS 5 ;"
puts $handle "- u_gate sg13g2_buf_1 + PLACED ( 30240 18900 ) N ;"
puts $handle "- u_block sg13g2_buf_1 + FIXED ( 19200 7560 ) N ;"
puts $handle "- u_diode sg13g2_antennanp + PLACED ( 24480 7560 ) N ;"
puts $handle "- u_west sg13g2_buf_1 + PLACED ( 14400 26460 ) N ;"
puts $handle "- u_east sg13g2_buf_1 + PLACED ( 26880 26460 ) N ;"
puts $handle "END COMPONENTS"
puts $handle "PINS 4 ;"
puts $handle "- in_west + NET n_west + DIRECTION INPUT + USE SIGNAL"
puts $handle "  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 19200 400 ) N ;"
puts $handle "- in_east + NET n_east + DIRECTION INPUT + USE SIGNAL"
puts $handle "  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 21120 400 ) N ;"
puts $handle "- in + NET n_in + DIRECTION INPUT + USE SIGNAL"
puts $handle "  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 20160 400 ) N ;"
puts $handle "- out + NET n_out + DIRECTION OUTPUT + USE SIGNAL"
puts $handle "  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 40320 39600 ) N ;"
puts $handle "END PINS"
puts $handle "NETS 4 ;\n- n_in ( PIN in ) ( u_gate A ) ( u_diode A ) ;\n- n_out ( u_gate X ) ( PIN out ) ;"
puts $handle "- n_west ( PIN in_west ) ( u_west A ) ;\n- n_east ( PIN in_east ) ( u_east A ) ;"
set block [probe_def_read $handle $def]
probe_route $probe_dir diode_mend

set failed 0
join_forget
set before [llength [join_unprotected [join_targets 1]]]
puts "diode_mend_probe: routed: $before ports without a diode joined below their pin layer"
if {$before != 3} {
  puts "diode_mend_probe: FAIL 3 ports were to be found unprotected"
  incr failed
}

lassign [mend_diode_joins probe 1 {} 2 0] unjoined violations
join_forget
set after [llength [join_unprotected [join_targets 1]]]
puts "diode_mend_probe: mended: $unjoined ports left by the mend, $after by a new check, $violations route violations"
if {$unjoined != 0 || $after != 0 || $violations != 0} {
  puts "diode_mend_probe: FAIL the mend left the port unprotected or the route with violations"
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "diode_mend_probe: PASS"
