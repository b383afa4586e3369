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
# of global placement drives them from the chains' last registers. Each
# clock pin of a register, clock gate or SRAM adds a line
# "clock:instance/pin: source polarity" (netlist_clock_source): its clock
# is no startpoint of the D input's cone, and a clock pin moved from behind
# a clock gate onto the free-running clock keeps the D input's support
# while the register's next state loses the gate's enable.
proc netlist_support_lines {} {
  set lines [netlist_clock_lines]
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

# The cell or port that drives a clock pin through buffers, delay cells and
# inverters only, and the number of inversions on the way (even or odd)
proc netlist_clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return "port:[[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2 ? "odd" : "even"}]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName] [expr {$inversions % 2 ? "odd" : "even"}]"
    }
  }
  return "undriven"
}

proc netlist_clock_lines {} {
  set lines [list]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins [list]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} {
          lappend pins $iterm
        }
      }
    } elseif {[string match *lgcp* [$master getName]]} {
      lappend pins [$inst findITerm CLK]
    } elseif {[$inst findITerm D] ne "NULL"} {
      foreach name {CLK GATE} {
        if {[$inst findITerm $name] ne "NULL"} {
          lappend pins [$inst findITerm $name]
        }
      }
    }
    foreach iterm $pins {
      lappend lines "clock:[$inst getName]/[[$iterm getMTerm] getName]: [netlist_clock_source $iterm]"
    }
  }
  return $lines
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
