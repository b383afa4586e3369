# ============================================================================
# diode_join_probe.tcl
# The diode join check on a net whose diode joins it through a higher metal
# ============================================================================

# Run from the repository root:
#   PROBE_DIR=DIR openroad -no_init -exit tests/cases/rules/diode_join_probe.tcl
# One net joins an input port on Metal2, the input of a sg13g2_buf_1 and a
# diode 10 um from the buffer, with 300 um of Metal3 on the buffer's side.
# In the first layout the diode joins that Metal3 only through a Metal4
# jumper, as the top's edge diodes did, so neither the port (a partition's
# input, which must share its Metal2 with a diode) nor the buffer's input
# (which must share each piece of its wire that holds more than 20 um with
# one) is protected, and the check (flow/diode_join.tcl) must say so and
# list the port for a new diode. In the second the diode joins the same
# wire on Metal2, and both must pass. Prints "diode_join_probe: PASS" and
# exits 0 only when all six verdicts are right.

set srams    {}
source [file join [file dirname [info script]] probe_setup.tcl]
source $flow_dir/diode_join.tcl

# The diode's side of the wire: through Metal4 (jumper) or on Metal2 (low)
set sides {
  jumper {
  NEW Metal3 ( 10480 30000 ) ( 8000 * ) Via3_XX
  NEW Metal4 ( 8000 30000 ) ( * 20000 ) ( 20500 * ) Via3_XX
  NEW Metal3 ( 20500 20000 ) Via2_XX
  NEW Metal2 ( 20500 20000 ) ( * 12000 ) Via1_XX}
  low {
  NEW Metal2 ( 10480 14000 ) ( 20500 * )
  NEW Metal2 ( 20500 14000 ) ( * 12000 ) Via1_XX}
}

proc probe_layout {def side} {
  set handle [probe_def_begin $def diode_join_probe 400000 100000]
  puts $handle "COMPONENTS 2 ;"
  puts $handle "- u_gate sg13g2_buf_1 + PLACED ( 10000 10000 ) N ;"
  puts $handle "- u_diode sg13g2_antennanp + PLACED ( 20000 10000 ) N ;"
  puts $handle "END COMPONENTS"
  puts $handle "PINS 1 ;\n- in + NET n1 + DIRECTION INPUT + USE SIGNAL"
  puts $handle "  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 100 12100 ) N ;\nEND PINS"
  puts $handle "NETS 1 ;\n- n1 ( PIN in ) ( u_gate A ) ( u_diode A )"
  puts $handle "  + ROUTED Metal2 ( 100 12100 ) ( 10480 * ) Via1_XX"
  puts $handle "  NEW Metal2 ( 10480 12100 ) ( * 30000 ) Via2_XX"
  puts $handle "  NEW Metal3 ( 10480 30000 ) ( 310480 * )$side ;"
  return [probe_def_read $handle $def]
}

set failed 0
foreach {name side} $sides {
  set def $probe_dir/diode_join_$name.def
  set block [probe_layout $def $side]
  join_forget
  set net   [$block findNet n1]
  set port  [join_bterm_pins [$block findBTerm in]]
  set gate  [list [join_iterm_pin [[$block findInst u_gate] findITerm A]]]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set verdicts [list [join_protected $net $port 2 ""] [join_protected $net $gate 2 $reach]]
  # The ports that the mend (mend_diode_joins) would give a diode
  lappend verdicts [llength [join_unprotected [join_targets 1]]]
  set wanted [dict get {jumper {0 0 1} low {1 1 0}} $name]
  puts "diode_join_probe: $name: port [lindex $verdicts 0], buffer input [lindex $verdicts 1] (1 protected),\
    [lindex $verdicts 2] ports to mend"
  if {$verdicts ne $wanted} {
    puts "diode_join_probe: FAIL $name: protected {$verdicts}, wanted {$wanted}"
    incr failed
  }
}
if {$failed > 0} {
  exit 1
}
puts "diode_join_probe: PASS"
