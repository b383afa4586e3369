# ============================================================================
# scan_shift.tcl
# Scan shift simulation through every chain of a netlist
# ============================================================================

# Run from the repository root:
#   SCAN_TOP=psd_fit SCAN_NETLISTS="a.v b.v" openroad -no_init -exit scripts/scan_shift.tcl
#   SCAN_TOP=psd_fit SCAN_DB=build/flow/psd_fit/place.odb openroad -no_init -exit scripts/scan_shift.tcl
# Beside SCAN_DB, SCAN_NETLISTS gives the netlists of the blocks that the
# database holds (the partition's under a top).
# SCAN_WORK (default build/scripts/scan_shift/TOP) takes the netlist copies,
# the generated testbench and the log. SCAN_BITS pattern bits leave each
# chain after its length (default 256). Every raw reset but those named in
# SCAN_HOLD_RESETS (default rst_link_n) falls halfway through the shift.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "scan_shift: FAIL $message"
  exit 1
}

proc read_file {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

set top      [setting SCAN_TOP psd_fit]
set work_dir [setting SCAN_WORK build/scripts/scan_shift/$top]
set bits     [setting SCAN_BITS 256]
file mkdir $work_dir

foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach tool {openroad iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# ============================================================================
# Netlist
# ============================================================================

# A database is written out first, in a session of its own
set database [setting SCAN_DB ""]
if {$database ne ""} {
  if {![file readable $database]} {
    fail "cannot read $database"
  }
  set netlist $work_dir/[file rootname [file tail $database]].v
  write_file $work_dir/write_netlist.tcl "write_verilog $netlist\n"
  if {[catch {exec openroad -no_init -exit -db $database $work_dir/write_netlist.tcl >& $work_dir/write_netlist.log}]} {
    fail "could not write a netlist from $database ($work_dir/write_netlist.log)"
  }
  set netlists [concat [list $netlist] [setting SCAN_NETLISTS ""]]
} else {
  set netlists [setting SCAN_NETLISTS ""]
}
if {[llength $netlists] == 0} {
  fail "no netlist (set SCAN_NETLISTS or SCAN_DB)"
}
foreach netlist $netlists {
  if {![file readable $netlist] || [file size $netlist] == 0} {
    fail "cannot read netlist $netlist"
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read netlist $netlist: $message"
  }
}
if {[catch {link_design $top} message]} {
  fail "cannot link $top: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design after linking $top"
}

# ============================================================================
# Chains
# ============================================================================

proc is_scan_flop {master} {
  return [string match sg13g2_sdf* [$master getName]]
}

proc is_sequential {master} {
  return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

# Endpoints reached from a net through buffers, inverters and transparent
# lockup latches: a scan flop's SCD pin or a scan_out port, with the number
# of inversions on the way
proc endpoints {net parity} {
  set found {}
  set queue [list [list $net $parity]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $parity]
      }
    }

    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set name   [$master getName]
      if {[is_scan_flop $master]} {
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $parity]
        }
        continue
      }
      set step -1
      if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        set step 0
      } elseif {[string match sg13g2_inv_* $name]} {
        set step 1
      } elseif {[regexp {^sg13g2_dl[hl]} $name] && $pin eq "D"} {
        set step 0
      }
      if {$step < 0} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        set output_parity [expr {($parity + $step) % 2}]
        if {[[$output getMTerm] getName] eq "Q_N"} {
          set output_parity [expr {1 - $output_parity}]
        }
        lappend queue [list [$output getNet] $output_parity]
      }
    }
  }
  return $found
}

# Chain k runs from scan_in[k] (or scan_in) to scan_out[k] (or scan_out)
set chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_in(\[(\d+)\])?$} $name -> bracket index]} {
    if {$index eq ""} {
      set index 0
    }
    dict set chains $index $name
  }
}
if {[dict size $chains] == 0} {
  fail "$top has no scan_in port, so no chain"
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr flop_count
  }
}

set lengths {}
set inversions {}
set broken 0
set on_chains {}
foreach index [lsort -integer [dict keys $chains]] {
  set input [dict get $chains $index]
  set output [string map {scan_in scan_out} $input]
  set net [[$block findBTerm $input] getNet]
  if {$net eq "NULL"} {
    puts "scan_shift: chain $index: $input is not connected"
    incr broken
    continue
  }
  set parity 0
  set length 0
  set status ""
  while {$status eq ""} {
    set reached [endpoints $net $parity]
    if {[llength $reached] != 1} {
      set names {}
      foreach item $reached {
        lassign $item kind object
        lappend names [expr {$kind eq "port" ? $object : [$object getName]}]
      }
      set where [expr {$length == 0 ? $input : "flop $length ($last)"}]
      if {[llength $reached] == 0} {
        set status "ends after $where without reaching $output"
      } else {
        set status "forks after $where into [join [lrange $names 0 4] {, }]"
      }
      break
    }
    lassign [lindex $reached 0] kind object parity
    if {$kind eq "port"} {
      if {$object ne $output} {
        set status "reaches $object instead of $output"
      } else {
        set status done
      }
      break
    }
    set last [$object getName]
    if {[dict exists $on_chains $last]} {
      set status "meets $last a second time"
      break
    }
    dict set on_chains $last $index
    incr length

    # Q, or Q_N with one more inversion
    set next {}
    foreach pin [$object getITerms] {
      if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
        lappend next $pin
      }
    }
    if {[llength $next] != 1} {
      set status "flop $last drives [llength $next] nets"
      break
    }
    set net [[lindex $next 0] getNet]
    if {[[[lindex $next 0] getMTerm] getName] eq "Q_N"} {
      set parity [expr {1 - $parity}]
    }
  }

  if {$status eq "done" && $length > 0} {
    puts [format "scan_shift: chain %2d: %s -> %s, %d flops, %s" $index $input $output $length \
      [expr {$parity ? "inverting" : "not inverting"}]]
    dict set lengths $index $length
    dict set inversions $index $parity
  } else {
    if {$status eq "done"} {
      set status "holds no flop"
    }
    puts "scan_shift: chain $index: $input $status"
    incr broken
  }
}
puts "scan_shift: [dict size $chains] chains, [dict size $on_chains] of $flop_count scan flops on them"
if {[dict size $lengths] == 0} {
  fail "no chain could be traced"
}

# ============================================================================
# Netlist copies
# ============================================================================

# Zero-delay flops behind a deep clock tree take the new value of the flop
# before them, since the tree's buffers add delta cycles to their clock.
# The copies therefore rename every flop and latch to a wrapper that gives
# its outputs 50 ps; the kit's model inside still does the work.
set wrapped {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_sequential $master]} {
      dict set wrapped [$master getName] $master
    }
  }
}

set wrappers "`timescale 1ns/1ps\n\n"
dict for {name master} $wrapped {
  set ports {}
  set declarations {}
  set connections {}
  set delays {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    lappend ports $pin
    if {[$mterm getIoType] eq "OUTPUT"} {
      append declarations "  output $pin;\n  wire cell_$pin;\n"
      lappend connections ".$pin\(cell_$pin\)"
      append delays "  assign #0.05 $pin = cell_$pin;\n"
    } else {
      append declarations "  input $pin;\n"
      lappend connections ".$pin\($pin\)"
    }
  }
  append wrappers "module scan_shift_$name ([join $ports {, }]);\n$declarations"
  append wrappers "  $name u_cell ([join $connections {, }]);\n$delays"
  append wrappers "endmodule\n\n"
}
write_file $work_dir/wrappers.v $wrappers

set copies {}
set pattern "^(\\s*)([join [dict keys $wrapped] |])(\\s)"
foreach netlist $netlists {
  set text [read_file $netlist]
  set count [regsub -all -line $pattern $text {\1scan_shift_\2\3} text]
  # Both levels' netlists may share a file name
  set copy $work_dir/copy[llength $copies]_[file tail $netlist]
  write_file $copy $text
  lappend copies $copy
  puts "scan_shift: $netlist, $count flops and latches with delayed outputs"
}

# ============================================================================
# Testbench
# ============================================================================

# Ports by name, with the width of each bus
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  set direction [$bterm getIoType]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[dict exists $ports $name]} {
    lassign [dict get $ports $name] direction width
    if {$index + 1 > $width} {
      set width [expr {$index + 1}]
    }
    dict set ports $name [list $direction $width]
  } else {
    dict set ports $name [list $direction [expr {$index + 1}]]
  }
}

set chain_list  [lsort -integer [dict keys $lengths]]
set chain_count [llength $chain_list]
set longest 0
foreach index $chain_list {
  set longest [expr {max($longest, [dict get $lengths $index])}]
}
set cycles [expr {$longest + $bits}]

# scan_mode holds every synchronised reset inactive, so a raw reset that
# reaches only the D input of its synchroniser may fall in mid-shift and no
# register may clear. A reset whose synchroniser asserts at once clears the
# synchroniser's own stages, so the tester holds it high through shift.
set hold_resets [setting SCAN_HOLD_RESETS rst_link_n]
set dropped {}

set declarations ""
set connections {}
dict for {name item} $ports {
  lassign $item direction width
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "INPUT"} {
    switch -glob -- $name {
      clk*      { set value clock }
      rst*      { set value "{[expr {max($width, 1)}]{1'b1}}" }
      scan_en   { set value 1'b1 }
      scan_mode { set value 1'b1 }
      scan_in   { set value scan_in }
      default   { set value "{[expr {max($width, 1)}]{1'b0}}" }
    }
    if {[string match rst* $name] && $name ni $hold_resets} {
      append declarations "  reg  ${range}port_$name = $value;\n"
      lappend connections "    .$name\(port_$name\)"
      lappend dropped $name
    } elseif {$name ne "scan_in"} {
      append declarations "  wire ${range}port_$name = $value;\n"
      lappend connections "    .$name\(port_$name\)"
    } else {
      append declarations "  reg  ${range}scan_in = 0;\n"
      lappend connections "    .$name\(scan_in\)"
    }
  } else {
    append declarations "  wire ${range}port_$name;\n"
    lappend connections "    .$name\(port_$name\)"
  }
}
if {![dict exists $ports scan_out]} {
  fail "$top has no scan_out port"
}

set drop_cycle [expr {$cycles / 2}]
set drops ""
foreach name $dropped {
  append drops "        port_$name = 0;\n"
}
if {[llength $dropped] > 0} {
  puts "scan_shift: [join $dropped {, }] low from shift cycle $drop_cycle of $cycles, scan_mode holding the reset trees inactive"
}
set held {}
foreach name $hold_resets {
  if {[dict exists $ports $name]} {
    lappend held $name
  }
}
if {[llength $held] > 0} {
  puts "scan_shift: [join $held {, }] held high through the shift (SCAN_HOLD_RESETS)"
}

set table ""
set slot 0
foreach index $chain_list {
  append table "    chain_port\[$slot\] = $index;\n"
  append table "    chain_length\[$slot\] = [dict get $lengths $index];\n"
  append table "    chain_invert\[$slot\] = [dict get $inversions $index];\n"
  incr slot
}

set bench [string map [list \
  @TOP@ $top @DECLARATIONS@ $declarations @CONNECTIONS@ [join $connections ",\n"] \
  @CHAINS@ $chain_count @CYCLES@ $cycles @TABLE@ $table @BITS@ $bits @DROP@ $drop_cycle @DROPS@ $drops] {
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = @CHAINS@;
  localparam CYCLES = @CYCLES@;
  localparam BITS   = @BITS@;
  localparam DROP   = @DROP@;

  // Every clock at 40 ns, rising at 20 ns and then every 40 ns
  reg clock = 1'b0;
  always #20 clock = ~clock;

@DECLARATIONS@
  @TOP@ dut (
@CONNECTIONS@
  );

  integer chain_port   [0:CHAINS-1];
  integer chain_length [0:CHAINS-1];
  reg     chain_invert [0:CHAINS-1];
  reg     sent [0:CHAINS-1][0:CYCLES-1];
  reg     [31:0] lfsr [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer wrong    [0:CHAINS-1];
  integer cycle;
  integer slot;
  integer position;
  reg     expected;
  reg     seen;
  integer failures;

  initial begin
@TABLE@
    for (slot = 0; slot < CHAINS; slot = slot + 1) begin
      lfsr[slot] = 32'h1234_5677 + 32'h0101_0101 * chain_port[slot];
      compared[slot] = 0;
      wrong[slot] = 0;
    end

    // Sample scan_out and drive the next bit in the low phase. After n rising
    // edges, chain k shows the bit that went in before edge n - length + 1.
    for (cycle = 0; cycle < CYCLES + 1; cycle = cycle + 1) begin
      #10;
      if (cycle == DROP) begin
@DROPS@      end
      for (slot = 0; slot < CHAINS; slot = slot + 1) begin
        position = cycle - chain_length[slot];
        if (position >= 0 && position < CYCLES) begin
          expected = sent[slot][position] ^ chain_invert[slot];
          seen = port_scan_out[chain_port[slot]];
          compared[slot] = compared[slot] + 1;
          if (seen !== expected) begin
            if (wrong[slot] < 5) begin
              $display("scan_shift: chain %0d: cycle %0d, bit %0d: %b where %b went in", chain_port[slot], cycle, position, seen, expected);
            end
            wrong[slot] = wrong[slot] + 1;
          end
        end
        if (cycle < CYCLES) begin
          sent[slot][cycle] = lfsr[slot][0];
          scan_in[chain_port[slot]] = lfsr[slot][0];
          lfsr[slot] = {1'b0, lfsr[slot][31:1]} ^ (lfsr[slot][0] ? 32'h8020_0003 : 32'd0);
        end
      end
      #30;
    end

    failures = 0;
    for (slot = 0; slot < CHAINS; slot = slot + 1) begin
      $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d wrong", chain_port[slot], chain_length[slot], compared[slot], wrong[slot]);
      if (wrong[slot] != 0 || compared[slot] < BITS) begin
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
}]
write_file $work_dir/scan_shift_tb.v $bench

# ============================================================================
# Simulation
# ============================================================================

set models [list $platform_dir/verilog/sg13g2_stdcell.v $sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram_dir/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]
foreach sram $srams {
  lappend models $sram_dir/verilog/$sram.v
}

# Icarus cannot take the models' edge-sensitive ifnone paths, so their
# specify blocks stay out
set image $work_dir/scan_shift.vvp
file delete -force $image
if {[catch {exec iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_tb -o $image \
      $work_dir/scan_shift_tb.v $work_dir/wrappers.v {*}$copies {*}$models >& $work_dir/compile.log}]
    || ![file exists $image]} {
  puts [exec tail -20 $work_dir/compile.log]
  fail "iverilog stopped ($work_dir/compile.log)"
}

set start [clock seconds]
set status [catch {exec timeout 3600 vvp -n $image >& $work_dir/simulation.log}]
set text [read_file $work_dir/simulation.log]
foreach line [split $text \n] {
  if {[string match scan_shift:* $line]} {
    puts $line
  }
}
puts "scan_shift: $cycles shift cycles simulated in [expr {[clock seconds] - $start}] s"

set simulated [regexp -all -line {^scan_shift: chain \d+: \d+ flops, \d+ bits compared, \d+ wrong$} $text]
if {$status != 0} {
  fail "the simulation ended with an error ($work_dir/simulation.log)"
}
if {$simulated != $chain_count || ![regexp -line {^SCAN_SHIFT PASS$} $text]} {
  fail "a chain does not shift ($work_dir/simulation.log)"
}
if {$broken > 0} {
  fail "$broken of [dict size $chains] chains are broken in the netlist"
}
puts "scan_shift: PASS, $chain_count chains of $top"
