# ============================================================================
# scan_swap.tcl
# Scan flop swap and test-enable wiring, both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# On this kit scan_replace fails once the power grid exists, so the swap
# comes first. Chains are stitched by location after global placement.
scan_replace

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Synthesis ties each local clock gate's test enable low. Here it moves to
# scan_en with the flops' own, so that every register shifts.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} continue
  switch -glob [[$inst getMaster] getName] {
    sg13g2_sdfrbpq_* { incr flops }
    sg13g2_slgcp_*   { incr gates }
    default          { continue }
  }
  $pin disconnect
  $pin connect $scan_enable
}
puts "scan enable: $flops flops, $gates clock gates"

# Ties left without a load
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties
  }
}
puts "removed $ties ties"
