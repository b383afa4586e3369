# ============================================================================
# netlist_support.tcl
# A stage's netlist screened against the support of the floorplan's
# ============================================================================

# Run from the repository root:
#   DB=STAGE.odb SUPPORT=OUT.txt [REFERENCE=floorplan_support.txt] \
#     openroad -no_init -exit scripts/netlist_support.tcl
# Writes the support of every register input and output port of the
# database (flow/netlist_support.tcl) to SUPPORT. With REFERENCE, prints
# each name whose support differs from it and exits 1 if any does.

source flow/netlist_support.tcl
read_db $::env(DB)
set srams [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source flow/libraries.tcl
set lines [netlist_support_lines]
set handle [open $::env(SUPPORT) w]
puts $handle [join $lines \n]
close $handle
puts "netlist support: [llength $lines] register inputs and output ports of $::env(DB)"
if {[info exists ::env(REFERENCE)]} {
  set handle [open $::env(REFERENCE)]
  set reference [split [string trimright [read $handle] \n] \n]
  close $handle
  set differ [netlist_support_differ $reference $lines]
  foreach name [lrange $differ 0 19] {
    puts "  $name"
  }
  if {[llength $differ] > 0} {
    puts "netlist support: FAIL [llength $differ] of [llength $reference] differ from $::env(REFERENCE)"
    exit 1
  }
  puts "netlist support: PASS the same as $::env(REFERENCE)"
}
