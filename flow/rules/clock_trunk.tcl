# ============================================================================
# clock_trunk.tcl
# Clock trunk nets found by query
# ============================================================================

# A trunk net lies on a path from a clock port, through buffers, inverters
# and root clock gates, to a clock pin of a hardened partition. The walk runs
# backward from every input pin of every partition instance, so a data or
# reset pin that a port drives through buffers stops at a port that reaches
# no clock pin and is never taken for a trunk.

proc trunk_liberty_cell {inst} {
  return [sta::find_liberty_cell [[$inst getMaster] getName]]
}

proc trunk_input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Input that carries the clock through a driving cell, or NULL
proc trunk_pass_through {inst} {
  set cell [trunk_liberty_cell $inst]
  if {$cell eq "NULL"} {
    return NULL
  }
  set inputs [trunk_input_iterms $inst]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    if {[llength $inputs] == 1} {
      return [lindex $inputs 0]
    }
    return NULL
  }

  # Root clock gate: a clock input that clocks no register inside the cell
  foreach iterm $inputs {
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port eq "NULL"} {
      continue
    }
    if {[get_property $port is_clock] && ![get_property $port is_register_clock]} {
      return $iterm
    }
  }
  return NULL
}

proc trunk_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# A port is a clock root when a Liberty clock pin lies behind it, past
# buffers and inverters only
proc trunk_is_clock_root {bterm} {
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [trunk_liberty_cell $inst]
      if {$cell eq "NULL"} {
        continue
      }
      set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        return 1
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

# Nets from a partition pin back to its clock root, or an empty list
proc trunk_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend path $net
    set driver [trunk_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    if {[string match "*dbBTerm*" $driver]} {
      if {[trunk_is_clock_root $driver]} {
        return $path
      }
      return {}
    }
    set through [trunk_pass_through [$driver getInst]]
    if {$through eq "NULL"} {
      return {}
    }
    set net [$through getNet]
  }
  return {}
}

# Trunk nets of the open block, and the partition clock pins that they reach
proc clock_trunk {partition_masters} {
  set block [ord::get_db_block]
  set nets [dict create]
  set pins {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $partition_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [trunk_input_iterms $inst] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set path [trunk_path $iterm]
      if {[llength $path] == 0} {
        continue
      }
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach net $path {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list [dict values $nets] $pins]
}

proc partition_instances {partition_masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $partition_masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}
