# ============================================================================
# route_settings.tcl
# Top global route settings and trunks held during detailed routing
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The strip uses a fifth of the tracks, and what overflows sits in the
# GCells along the partitions' north edges, where every pin of a pin gap
# takes a track and half of each GCell lies over the partition. The lower
# layers keep a small share for pin access only, and the router puts no
# extra GCell of blockage around the partitions and SRAMs. Metal5 has
# already lost every fourth track to the reserved obstructions, which the
# router counts by itself.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00
grt::set_macro_extension 0

# ----------------------------------------------------------------------------
# Trunks held
# ----------------------------------------------------------------------------

source $flow_dir/wire_shapes.tcl

# The router reads only the special wiring of a special net. Each trunk's
# wire is detached and drawn again as special wiring, shape by shape,
# patches for minimum area included, so that the router routes around the
# trunks and leaves them as they are. The wires go back once the rest is
# routed.
# Against a fixed shape the router keeps only the kit's spacing, which left
# 86 trunk shapes below the rule's double spacing, so every Metal4 and
# Metal5 box is drawn again grown by the difference, 0.21 um a side.
proc grown {swire layer xlo ylo xhi yhi} {
  if {[$layer getName] in $::rules_trunk_layers} {
    set margin [expr {[dict get $::rules_trunk_spacing [$layer getName]] * [[ord::get_db_tech] getDbUnitsPerMicron] \
      - [$layer getSpacing]}]
    odb::dbSBox_create $swire $layer [expr {round($xlo - $margin)}] [expr {round($ylo - $margin)}] \
      [expr {round($xhi + $margin)}] [expr {round($yhi + $margin)}] NONE
  }
}

proc hold_trunk {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item [wire_shapes $wire] {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          grown $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    } else {
      lassign $item kind layer xlo ylo xhi yhi
      odb::dbSBox_create $swire $layer $xlo $ylo $xhi $yhi NONE
      grown $swire $layer $xlo $ylo $xhi $yhi
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  return $wire
}

proc hold_trunks {nets} {
  set held [dict create]
  foreach net $nets {
    dict set held $net [hold_trunk $net]
  }
  return $held
}

proc release_trunks {held} {
  dict for {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}
