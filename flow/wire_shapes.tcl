# ============================================================================
# wire_shapes.tcl
# Shapes of a routed signal wire
# ============================================================================

# Every shape of a net's routed wire, as {via VIA x y} for a via (a tech or
# block via at its point) and as {wire LAYER xlo ylo xhi yhi} or {patch
# LAYER xlo ylo xhi yhi} otherwise, with LAYER a tech layer
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $item

  # The router's patches for minimum area are rectangles at a point of the
  # wire, which the path iterator leaves out. The decoder gives their point
  # and layer, and the wire's own data (opcode 14) their offsets in the same
  # order, since the decoder's getRect cannot be called from Tcl.
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets 0] dxlo dylo dxhi dyhi
      set offsets [lrange $offsets 1 end]
      lappend shapes [list patch [$decoder getLayer] [expr {$x + $dxlo}] [expr {$y + $dylo}] \
        [expr {$x + $dxhi}] [expr {$y + $dyhi}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}
