# ============================================================================
# probe_def.tcl
# Small layouts for the flow's probes, written as DEF and read back
# ============================================================================

# A DEF of design with a die of width by height database units (1000 to
# the um), opened for its components, pins and nets; returns the channel
proc probe_def_begin {path design width height} {
  set handle [open $path w]
  puts $handle "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;"
  puts $handle "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( $width $height ) ;"
  return $handle
}

# Ends the nets and the DEF, reads the kit's cells once and the DEF in
# place of the block before; returns the block
proc probe_def_read {handle path} {
  puts $handle "END NETS\nEND DESIGN"
  close $handle
  if {![info exists ::probe_def_cells]} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    set ::probe_def_cells 1
  }
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbBlock_destroy [ord::get_db_block]
  }
  read_def $path
  return [ord::get_db_block]
}

# Routes the block read with the flow's global and detailed router on
# Metal2 to Metal5, the violations reported to DIR/name_drc.rpt; makes the
# routing tracks unless the probe has made them
proc probe_route {dir name} {
  if {[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer Metal2]] eq "NULL"} {
    make_tracks
  }
  set_routing_layers -signal Metal2-Metal5
  global_route
  detailed_route -output_drc $dir/${name}_drc.rpt -verbose 0
}
