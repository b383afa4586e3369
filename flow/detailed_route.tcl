# ============================================================================
# detailed_route.tcl
# Detailed route with antenna rounds
# ============================================================================

# Detailed route with its antenna rounds: antenna repair after routing
# costs another pass of the router, so it is repeated only while the
# checker still finds a net. Returns the violations that remain.
proc route_in_detail {name} {
  set route_args [list -output_drc $::build_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::build_dir/${name}_antennas.rpt
  return [detailed_route_num_drvs]
}

# A net made anew under its own name, on the same pins: inside an
# incremental global route, which routes only the nets made after its
# start, it gets a new global route. Returns the new net.
proc remake_net {net} {
  set block  [ord::get_db_block]
  set name   [$net getName]
  set type   [$net getSigType]
  set rule   [$net getNonDefaultRule]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  return $net
}
