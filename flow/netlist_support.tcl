# ============================================================================
# netlist_support.tcl
# The signals that each register input and output port depends on
# ============================================================================

# The layout stages buffer, size, clone and move cells, but none of them may
# change what a register's next state or an output port is made from. For
# each register's D input and each output port, the support is the set of
# timing startpoints of its fan-in cone: the registers (by instance) and the
# input ports that reach it through logic. The support does not change under
# buffering, sizing, cloning or a change of the chain of delay cells, and it
# does change where a pin is joined to another net. It is a structural
# screen of each stage's netlist, not a proof of equivalence: a change of
# function on the same signals (a swapped pin of a multiplexer, say) keeps
# the support.

# Lines "name: startpoint ..." in order of name, one for each register D
# input (name: the register's instance) and each output port (port:name).
# The scan outputs are left out: the RTL ties them low, and the scan stitch
# of global placement drives them from the chains' last registers.
proc netlist_support_lines {} {
  set lines [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm D] eq "NULL" || ([$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL")} continue
    set pin [get_pins -quiet [$inst getName]/D]
    if {$pin eq ""} {
      error "netlist support: no timing pin [$inst getName]/D"
    }
    lappend lines "[$inst getName]: [netlist_support_of $pin]"
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output" || [string match scan_out* [get_full_name $port]]} continue
    lappend lines "port:[get_full_name $port]: [netlist_support_of $port]"
  }
  return [lsort $lines]
}

proc netlist_support_of {pin} {
  set points [list]
  foreach point [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property -quiet $point is_port] == 1} {
      lappend points "port:[get_full_name $point]"
    } else {
      lappend points [get_full_name [get_cells -of_objects $point]]
    }
  }
  return [join [lsort -unique $points]]
}

# Names whose lines differ between two lists of lines (or that one lacks)
proc netlist_support_differ {reference lines} {
  set wanted [dict create]
  foreach line $reference {
    dict set wanted [lindex [split $line] 0] $line
  }
  set found [dict create]
  foreach line $lines {
    dict set found [lindex [split $line] 0] $line
  }
  set differ [list]
  foreach name [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
    if {![dict exists $wanted $name] || ![dict exists $found $name] ||
        [dict get $wanted $name] ne [dict get $found $name]} {
      lappend differ [string trimright $name :]
    }
  }
  return $differ
}
