# ============================================================================
# diode_mend_cell_probe.tcl
# The top's diode join mend on a routed cell input that a block drives,
# among cells that fail the placement check before the mend
# ============================================================================

# Run from the repository root:
#   PROBE_DIR=DIR openroad -no_init -exit tests/cases/rules/diode_mend_cell_probe.tcl
# A small level of eight rows holds a hardened block (a LEF of the probe's
# own, CLASS BLOCK) whose output pin on its south edge drives a buffer's
# input 40 um away, with no diode, as a partition output drives a top
# cell. Two buffers abut in the buffer's row under a padding of one site
# each side, so that the placement check fails on them before any edit,
# as it does on the routed top's trunk and clock gate cells and padded
# registers. In each row next to the buffer's, a padded register abuts
# the site in line with the buffer's input, so that a diode held there
# would stand inside the register's padding. The level is routed by the flow's global and detailed router.
# The join check (flow/diode_join.tcl) must find the buffer's input
# unprotected; the mend of the top's ECO stage (mend_diode_joins without
# ports, two rounds) must then end with the input joined to a diode on
# Metal2 or below, no route violation, and the placement check failing on
# the same padded buffers as before. Prints "diode_mend_cell_probe: PASS" and
# exits 0 only then.

set srams     {}
source [file join [file dirname [info script]] probe_setup.tcl]
source $flow_dir/detailed_route.tcl
source $flow_dir/diode_join.tcl

# The block: 10.08 x 7.56 um, its output on Metal2 at the south edge
set lef $probe_dir/diode_mend_block.lef
set handle [open $lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $handle "MACRO probe_block\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 10.08 BY 7.56 ;"
puts $handle "  PIN out\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal2 ;\n        RECT 4.22 0 4.42 0.6 ;\n    END\n  END out"
puts $handle "  OBS\n    LAYER Metal1 ;\n      RECT 0 0 10.08 7.56 ;\n    LAYER Metal2 ;\n      RECT 0.5 1.0 9.58 7.06 ;\n  END\nEND probe_block\nEND LIBRARY"
close $handle
read_lef $::platform_dir/lef/sg13g2_tech.lef
read_lef $::platform_dir/lef/sg13g2_stdcell.lef
read_lef $lef
set ::probe_def_cells 1

# Die 80 x 45 um, eight rows from 7.56 um up; the block stands on the
# sixth and seventh rows, the buffer on the second, 40 um east
set def $probe_dir/diode_mend_cell.def
set handle [probe_def_begin $def diode_mend_cell_probe 80000 45000]
for {set row 0} {$row < 8} {incr row} {
  set orient [expr {$row % 2 ? "FS" : "N"}]
  puts $handle "ROW row$row CoreSite 0 [expr {7560 + $row * 3780}] $orient DO 166 BY 1 STEP 480 0 ;"
}
puts $handle "COMPONENTS 4 ;"
puts $handle "- u_block probe_block + FIXED ( 4800 26460 ) N ;"
puts $handle "- u_load sg13g2_buf_1 + PLACED ( 48000 11340 ) FS ;"
puts $handle "- u_pad0 sg13g2_buf_1 + PLACED ( 30240 11340 ) FS ;"
puts $handle "- u_pad1 sg13g2_buf_1 + PLACED ( 32160 11340 ) FS ;"
puts $handle "END COMPONENTS"
puts $handle "PINS 3 ;"
puts $handle "- out + NET n_out + DIRECTION OUTPUT + USE SIGNAL"
puts $handle "  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 60000 44600 ) N ;"
puts $handle "- in + NET n_in + DIRECTION INPUT + USE SIGNAL"
puts $handle "  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 20160 400 ) N ;"
puts $handle "- pad_out + NET n_pad + DIRECTION OUTPUT + USE SIGNAL"
puts $handle "  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 31200 400 ) N ;"
puts $handle "END PINS"
puts $handle "NETS 5 ;\n- n_block ( u_block out ) ( u_load A ) ;\n- n_out ( u_load X ) ( PIN out ) ;"
puts $handle "- n_in ( PIN in ) ( u_pad0 A ) ;\n- n_mid ( u_pad0 X ) ( u_pad1 A ) ;\n- n_pad ( u_pad1 X ) ( PIN pad_out ) ;"
set block [probe_def_read $handle $def]

# The level's padding rules, as the flow's rule script writes them
set handle [open $probe_dir/padding.tcl w]
puts $handle "set_placement_padding -masters sg13g2_buf_1 -left 1 -right 1"
puts $handle "set_placement_padding -masters sg13g2_dfrbp_1 -left 1 -right 1"
close $handle
set ::env(RULES_DIR) $probe_dir
source $probe_dir/padding.tcl

# A padded register abuts, on its right, the site in line with the
# buffer's input in each row next to the buffer's
make_tracks
set x    [pin_track_x [[$block findInst u_load] findITerm A]]
set site 480
foreach offset [port_diode_offsets] {
  if {($x - $offset) % $site == 0} break
}
set right [expr {$x - $offset + [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]}]
foreach {name y} {u_near0 7560 u_near2 15120} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbp_1] $name]
  $inst setOrient R0
  $inst setLocation $right $y
  $inst setPlacementStatus PLACED
}
global_connect
probe_route $probe_dir diode_mend_cell

set failed 0
lassign [placement_faults] misplaced names
set faults [lsort [dict keys $names]]
puts "diode_mend_cell_probe: placement check before the mend: $faults"
if {!$misplaced || [llength $faults] == 0 || [llength [lmap name $faults {expr {$name in {u_pad0 u_pad1} ? [continue] : $name}}]] > 0} {
  puts "diode_mend_cell_probe: FAIL the placement check was to fail on the padded buffers alone"
  incr failed
}
join_forget
set before [llength [join_unprotected [join_targets 0]]]
puts "diode_mend_cell_probe: routed: $before cell inputs without a diode joined below their limit"
if {$before != 1} {
  puts "diode_mend_cell_probe: FAIL the buffer's input was to be found unprotected"
  incr failed
}

lassign [mend_diode_joins probe 0 {} 2 0] unjoined violations
join_forget
set after [llength [join_unprotected [join_targets 0]]]
lassign [placement_faults] misplaced names
puts "diode_mend_cell_probe: mended: $unjoined inputs left by the mend, $after by a new check, $violations route violations;\
  placement check after: [lsort [dict keys $names]]"
if {$unjoined != 0 || $after != 0 || $violations != 0 || [lsort [dict keys $names]] ne $faults} {
  puts "diode_mend_cell_probe: FAIL the mend left the input unprotected, the route with violations or new placement faults"
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "diode_mend_cell_probe: PASS"
