# ============================================================================
# wire_rc_fit.tcl
# Per-layer wire RC fitted to a routed database's extraction
# ============================================================================

set_thread_count $::env(NUM_CORES)
read_db $::env(RC_DB)
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set output $::env(RC_OUT)
set run    $::env(RC_RUN)

# ----------------------------------------------------------------------------
# Routed wires per layer
# ----------------------------------------------------------------------------

set routing_layers [list]
set cut_layers     [list]
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { lappend routing_layers [$layer getName] }
    CUT     { lappend cut_layers [$layer getName] }
  }
}

# Cut layer of each via, by the routing layer below it
set cut_above [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} continue
  dict set cut_above [[$layer getLowerLayer] getName] [$layer getName]
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Length on each routing layer (um) and cuts on each cut layer of one net.
# A path runs on one layer until a via, which moves it to the via's other
# layer at the same point.
set decoder [odb::dbWireDecoder]
proc wire_usage {wire} {
  set usage [dict create]
  set decoder $::decoder
  $decoder begin $wire
  set layer ""
  set last  {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || \
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last  {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last] == 2} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $::dbu}]
        dict set usage $layer [expr {([dict exists $usage $layer] ? [dict get $usage $layer] : 0.0) + $length}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign [via_layers $via] bottom top
      set cut [dict get $::cut_above $bottom]
      dict incr usage $cut
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $usage
}

set nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  dict set nets [$net getName] [list $net [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}] [wire_usage $wire]]
}
puts "wire rc: [dict size $nets] routed nets"
foreach class {signal clock} {
  if {[llength [lsearch -all -index 1 [dict values $nets] $class]] == 0} {
    error "wire rc: no routed $class net in $::env(RC_DB)"
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's nominal rules, as the flow's typical view takes them
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Totals per net in ohm and fF, with the net's routed usage
set data [open $::env(RC_DATA) w]
puts $data [join [concat net class capacitance_ff resistance_ohm $routing_layers $cut_layers] ,]
dict for {name entry} $nets {
  lassign $entry net class usage
  set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  set resistance  [$net getTotalResistance]
  set row [list $name $class [format %.4f $capacitance] [format %.3f $resistance]]
  foreach layer [concat $routing_layers $cut_layers] {
    lappend row [expr {[dict exists $usage $layer] ? [format %.3f [dict get $usage $layer]] : 0}]
  }
  puts $data [join $row ,]
}
close $data

# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

# Least squares over the nets of one class, each net's equation weighted by
# the inverse of its routed length, because the spread of a net's coupling
# grows with its length. Returns the value of each column that carries
# wire or cuts in the class.
proc fit {class target columns} {
  set used [list]
  foreach column $columns {
    set total 0.0
    dict for {name row} $::rows {
      if {[dict get $row class] eq $class} {
        set total [expr {$total + [dict get $row $column]}]
      }
    }
    if {$total > 0} {
      lappend used $column
    }
  }
  set size [llength $used]
  for {set i 0} {$i < $size} {incr i} {
    set product($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set normal($i,$j) 0.0
    }
  }
  dict for {name row} $::rows {
    if {[dict get $row class] ne $class || [dict get $row length] <= 0} continue
    set weight [expr {1.0 / [dict get $row length]}]
    set x [lmap column $used {dict get $row $column}]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} continue
      set product($i) [expr {$product($i) + $weight * $xi * [dict get $row $target]}]
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $weight * $xi * [lindex $x $j]}]
      }
    }
  }

  # Gaussian elimination with partial pivoting
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      if {abs($normal($i,$k)) > abs($normal($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($normal($pivot,$k)) == 0} {
      error "wire rc: no $target fit for the $class nets, [lindex $used $k] is not determined"
    }
    for {set j 0} {$j < $size} {incr j} {
      lassign [list $normal($k,$j) $normal($pivot,$j)] normal($pivot,$j) normal($k,$j)
    }
    lassign [list $product($k) $product($pivot)] product($pivot) product($k)
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set ratio [expr {$normal($i,$k) / $normal($k,$k)}]
      for {set j $k} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) - $ratio * $normal($k,$j)}]
      }
      set product($i) [expr {$product($i) - $ratio * $product($k)}]
    }
  }
  set solution [dict create]
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $product($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $normal($i,$j) * [dict get $solution [lindex $used $j]]}]
    }
    set value [expr {$sum / $normal($i,$i)}]
    if {$value <= 0} {
      error "wire rc: $target of [lindex $used $i] fitted to $value over the $class nets"
    }
    dict set solution [lindex $used $i] $value
  }
  return $solution
}

# Relative error of each net's model against its extraction, as median and
# 90th percentile of the magnitude
proc fit_error {class target values} {
  set errors [list]
  dict for {name row} $::rows {
    if {[dict get $row class] ne $class || [dict get $row $target] <= 0} continue
    set model 0.0
    dict for {column value} $values {
      set model [expr {$model + $value * [dict get $row $column]}]
    }
    lappend errors [expr {abs($model / [dict get $row $target] - 1.0)}]
  }
  set errors [lsort -real $errors]
  set count [llength $errors]
  return [list [lindex $errors [expr {$count / 2}]] [lindex $errors [expr {int(0.9 * $count)}]] $count]
}

set rows [dict create]
set file [open $::env(RC_DATA)]
set header [split [gets $file] ,]
while {[gets $file line] >= 0} {
  set row [dict create]
  foreach column $header value [split $line ,] {
    dict set row $column $value
  }
  dict set row length [tcl::mathop::+ 0.0 {*}[lmap layer $routing_layers {dict get $row $layer}]]
  dict set rows [dict get $row net] $row
}
close $file

set fitted [dict create]
foreach class {signal clock} {
  dict set fitted $class capacitance [fit $class capacitance_ff $routing_layers]
  dict set fitted $class resistance  [fit $class resistance_ohm [concat $routing_layers $cut_layers]]
  foreach target {capacitance resistance} {
    lassign [fit_error $class ${target}_[dict get {capacitance ff resistance ohm} $target] \
      [dict get $fitted $class $target]] median p90 count
    puts [format "wire rc: %-6s %-11s over %5d nets, error median %.1f%%, p90 %.1f%%" \
      $class $target $count [expr {100 * $median}] [expr {100 * $p90}]]
    dict for {column value} [dict get $fitted $class $target] {
      puts [format "wire rc: %-6s %-11s %-10s %.4f" $class $target $column $value]
    }
  }
}

# ----------------------------------------------------------------------------
# Values for the stages
# ----------------------------------------------------------------------------

# Layers and cuts that carry no routed signal wire take the tech LEF's
# figures, which the extraction also takes for its cuts. The database's
# own layer values are those of the last set_layer_rc and not the LEF's.
set lef [dict create]
set handle [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} continue
  if {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
  if {$layer eq ""} continue
  foreach {key pattern} {
    width       {^\s*WIDTH\s+([0-9.eE+-]+)\s*;}
    sheet       {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)}
    cut         {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;}
    area        {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)}
    edge        {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)}
  } {
    if {[regexp $pattern $line -> value]} {
      dict set lef $layer $key $value
    }
  }
}
close $handle

# In ohm/um or ohm a cut, and fF/um
proc lef_value {layer quantity} {
  set values [dict get $::lef $layer]
  if {$quantity eq "resistance" && [dict exists $values cut]} {
    return [dict get $values cut]
  }
  if {$quantity eq "resistance"} {
    return [expr {[dict get $values sheet] / [dict get $values width]}]
  }
  return [expr {1e3 * ([dict get $values area] * [dict get $values width] + 2 * [dict get $values edge])}]
}

# Signal layers from the signal nets, in kOhm/um, pF/um and kOhm a cut
set layer_values [list]
foreach layer $routing_layers {
  set values [list]
  foreach quantity {resistance capacitance} {
    set fit [dict get $fitted signal $quantity]
    lappend values [expr {1e-3 * ([dict exists $fit $layer] ? [dict get $fit $layer] : [lef_value $layer $quantity])}]
  }
  lappend layer_values [list $layer {*}$values [expr {[dict exists $fit $layer] ? "fit" : "LEF"}]]
}
set via_values [list]
foreach layer $cut_layers {
  if {$layer eq "Cont"} continue
  set fit [dict get $fitted signal resistance]
  lappend via_values [list $layer [expr {1e-3 * ([dict exists $fit $layer] ? [dict get $fit $layer] : [lef_value $layer resistance])}] \
    [expr {[dict exists $fit $layer] ? "fit" : "LEF"}]]
}

# Placement estimates of each class. Capacitance comes from the class's
# own layer fit over its wire. The estimates have no cuts, and their share
# of the resistance falls from 9 ohm/um on nets under 20 um to 0.8 ohm/um
# on nets over 1 mm. A net's wire delay grows with its resistance times its
# capacitance, so the resistance per micron is fitted with each net weighted
# by the square of its capacitance, and the long nets set it. Cuts spread
# evenly over the wire (2.6 ohm/um) put about 4.5 kOhm on a 1.8 mm net
# (net38877, 0.92 kOhm extracted) once the ECO's repair had touched it, and
# the queue's root-gate enable then read -1.06 ns against -0.33 ns before.
set wire_values [list]
foreach class {signal clock} {
  set length 0.0
  set capacitance 0.0
  set moment 0.0
  set square 0.0
  dict for {name row} $rows {
    if {[dict get $row class] ne $class} continue
    set net_length [dict get $row length]
    set length [expr {$length + $net_length}]
    dict for {column value} [dict get $fitted $class capacitance] {
      set capacitance [expr {$capacitance + $value * [dict get $row $column]}]
    }
    set weight [expr {[dict get $row capacitance_ff] ** 2}]
    set moment [expr {$moment + $weight * $net_length * [dict get $row resistance_ohm]}]
    set square [expr {$square + $weight * $net_length ** 2}]
  }
  lappend wire_values [list $class [expr {1e-3 * $moment / $square}] [expr {1e-3 * $capacitance / $length}]]
}

# ----------------------------------------------------------------------------
# Generated file
# ----------------------------------------------------------------------------

set layer_table [join [lmap entry $layer_values {format "    %-10s %.5E %.5E %s" {*}$entry}] \n]
set via_table   [join [lmap entry $via_values {format "    %-10s %.5E %s" {*}$entry}] \n]
set wire_table  [join [lmap entry $wire_values {format "    %-10s %.5E %.5E" {*}$entry}] \n]
set rule [string repeat = 76]
set text [string map [list @RULE@ $rule @NAME@ [file tail $output] @RUN@ $run @DB@ [file tail $::env(RC_DB)] \
  @LAYERS@ $layer_table @VIAS@ $via_table @WIRES@ $wire_table] {# @RULE@
# @NAME@
# Wire RC per layer, fitted to extraction
# @RULE@

# Generated by flow/wire_rc_fit.tcl (make wire-rc) from the extraction of
# run @RUN@'s routed psd_fit (@DB@) at the kit's nominal rules. Do not edit.

# Capacitance takes the factor of each corner by which flow/extract.tcl
# spreads the extraction; resistance is the same at every corner.

namespace eval wire_rc {
  variable factors {slow 1.12 fast 0.88}

  # Layer, resistance (kOhm/um), capacitance (pF/um), source
  variable layers {
@LAYERS@
  }

  # Cut layer, resistance a cut (kOhm), source
  variable vias {
@VIAS@
  }

  # Placement estimates by net class
  variable wires {
@WIRES@
  }

  # Loop variables stay local, clear of the stages' own. The database's
  # layers take the nominal values, which set_wire_rc -layer reads, and each
  # corner then takes its own.
  proc set_values {} {
    variable factors
    variable layers
    variable vias
    variable wires
    foreach {layer resistance capacitance source} $layers {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {layer resistance source} $vias {
      set_layer_rc -via $layer -resistance $resistance
    }
    foreach scene [::sta::scenes] {
      set factor [expr {[dict exists $factors $scene] ? [dict get $factors $scene] : 1.0}]
      foreach {layer resistance capacitance source} $layers {
        set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$factor * $capacitance}]
      }
      foreach {layer resistance source} $vias {
        set_layer_rc -corner $scene -via $layer -resistance $resistance
      }
      foreach {class resistance capacitance} $wires {
        set_wire_rc -corner $scene -$class -resistance $resistance -capacitance [expr {$factor * $capacitance}]
      }
    }
  }
}

wire_rc::set_values
}]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "wire rc: $output written"
