# ============================================================================
# select_levels.tcl
# Buffer levels and loads behind the engine's kept select registers
# ============================================================================

# Reads the database named by DB and writes, for each group of kept select
# registers of u_active_set, how many registers it has, the most gates that
# one register reaches, and how many buffers or inverters stand at most
# between a register and a gate. The architecture's operand-select change
# gives each copy a small fanout, so that placement needs no buffer tree on
# it. The report goes to REPORT.

read_db $::env(DB)
set block [ord::get_db_block]

set pattern {^u_engine/u_active_set/((select_[ab][01]_(low|high))|([a-z0-9]+_pick_(low|high|solution|feasible))|(feasible_pick))\\\[\d+\\\]}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Depth in repeaters and the gates reached, from one net
proc walk {net depth} {
  set levels $depth
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set out [$pin getNet]
        }
      }
      if {$out eq "NULL"} continue
      lassign [walk $out [expr {$depth + 1}]] deeper more
      set levels [expr {max($levels, $deeper)}]
      incr gates $more
    } else {
      incr gates
    }
  }
  return [list $levels $gates]
}

set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $pattern $name match group]} continue
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    error "select register $name has no Q net"
  }
  lassign [walk [$q getNet] 0] levels gates
  dict lappend groups $group [list $levels $gates]
}
if {[dict size $groups] == 0} {
  error "no kept select register found in $::env(DB)"
}

set file [open $::env(REPORT) w]
puts $file "# Kept select registers of u_active_set in [file tail $::env(DB)]"
puts $file [format "%-24s %9s %9s %9s %s" group registers max_gates max_levels "registers by levels (0 1 2 ...)"]
set total 0
set worst 0
foreach group [lsort [dict keys $groups]] {
  set entries [dict get $groups $group]
  set levels [lmap entry $entries {lindex $entry 0}]
  set gates  [lmap entry $entries {lindex $entry 1}]
  set most [tcl::mathfunc::max {*}$levels]
  set histogram {}
  for {set level 0} {$level <= $most} {incr level} {
    lappend histogram [llength [lsearch -all -exact $levels $level]]
  }
  puts $file [format "%-24s %9d %9d %9d %s" $group [llength $entries] [tcl::mathfunc::max {*}$gates] $most $histogram]
  incr total [llength $entries]
  set worst [expr {max($worst, $most)}]
}
puts $file "total $total registers, at most $worst buffer levels"
close $file
puts "select levels: $total registers, at most $worst buffer levels, see $::env(REPORT)"
