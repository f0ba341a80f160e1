# gates whose branch ends late, the root gates and the writer's port gate first
# The tree builder treats a gate on the free clock as one sink and does not see the wire from the
# gate to the top of its own branch, so a branch far from its gate ends late (run 36: the table
# branch 57 ps after the mean). A gate whose latest sink comes more than the guard after the mean
# takes its clock one level higher, one level at a time, and where that brings the branch too
# early, up to two delay buffers below it. A raise stays only where it brings the branch's latest
# sink earlier without widening the spread over every register and SRAM clock pin; judged by the
# branch alone, the same step once left an SRAM 113 ps late (run 36).
# rise_arrival, mean_arrival, sta_pin, net_driver and below_gate come from sram_clocks.tcl, sourced
# before.

set block [ord::get_db_block]
set clock clk_pll
set branch_guard 25.0
set root_gates {u_clk.u_ncp_gate.u_cell u_clk.u_ext_gate.u_cell u_clk.u_out_gate.u_cell u_clk.u_tab_gate.u_cell
  u_writer.u_port_gate.u_cell}

# clock pins below a gate, through buffers and gates
proc branch_sinks {block gate_name} {
  set pins {}
  set queue [list [[[$block findInst $gate_name] findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

# earliest and latest arrival over every register and macro clock pin
proc sink_span {clock} {
  set early 1e9
  set late -1e9
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    set arrival [rise_arrival $clock $pin]
    if {$arrival eq ""} continue
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# takes out the delay buffer right below a gate
proc unpad {gate} {
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set pad [$iterm getInst]
    }
  }
  set pad_net [[$pad findITerm Y] getNet]
  foreach load [$pad_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $gated_net
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}

proc branch_span {clock pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [rise_arrival $clock $pin]
    if {$arrival eq ""} continue
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# then every other gate on the free clock
set free_net [[[$block findInst u_clk.u_rx_or.u_cell] findITerm Y] getNet]
foreach net [branch_nets $block [$free_net getName]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^ICG} [[$inst getMaster] getName]] && [$inst getName] ni $root_gates} {
      lappend root_gates [$inst getName]
    }
  }
}

lassign [mean_arrival $clock] mean count
# the spread over every sink changes only where a raise stays, which updates it
lassign [sink_span $clock] low high
set raised 0
foreach gate_name $root_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 960 "no clock gate $gate_name to raise"
  }
  set pins [branch_sinks $block $gate_name]
  lassign [branch_span $clock $pins] early late
  puts [format "gate branches: %s, %d sinks from %+.1f to %+.1f ps of the mean" $gate_name \
    [llength $pins] [expr {$early - $mean}] [expr {$late - $mean}]]
  set clock_iterm [$gate findITerm CLK]
  while {$late - $mean > $branch_guard} {
    set net [raise_clock_pin $clock_iterm]
    if {$net eq ""} break
    set driver [net_driver $net]
    lassign [branch_span $clock $pins] new_early new_late
    lassign [sink_span $clock] new_low new_high
    # a raise that brings the branch too early may still serve with delay buffers below the gate
    set pads 0
    while {$new_high - $new_low > $high - $low && $new_late < $late && $pads < 2} {
      below_gate $block $gate_name BUFx2_ASAP7_75t_L clock_branch_delay
      estimate_parasitics -placement
      incr pads
      lassign [branch_span $clock $pins] new_early new_late
      lassign [sink_span $clock] new_low new_high
    }
    if {$new_high - $new_low > $high - $low || $new_late >= $late} {
      for {} {$pads > 0} {incr pads -1} {
        unpad $gate
      }
      puts [format "gate branches: %s stays below %s, which would spread all sinks over %.1f ps against %.1f now" \
        $gate_name [[$driver getInst] getName] [expr {$new_high - $new_low}] [expr {$high - $low}]]
      $clock_iterm disconnect
      $clock_iterm connect $net
      estimate_parasitics -placement
      break
    }
    incr raised
    puts [format "gate branches: %s raised above %s with %d delay buffers below, %d sinks now from %+.1f to %+.1f ps of the mean" \
      $gate_name [[$driver getInst] getName] $pads [llength $pins] [expr {$new_early - $mean}] [expr {$new_late - $mean}]]
    set early $new_early
    set late $new_late
    set low $new_low
    set high $new_high
  }
}
puts "gate branches: $raised levels raised"
