# root gates, and the writer's port gate, whose branch ends late
# The tree builder treats a gate on the free clock as one sink and does not see the wire from the
# gate to the top of its own branch, so a branch far from its gate ends late (run 36: the table
# branch 57 ps after the mean, and in a trial the writer's port branch, whose registers must stay
# within 30 ps of the mean, 45 ps). Such a gate takes its clock one level higher on the free
# clock, one level at a time, while its latest sink stays more than the guard after the mean and
# its earliest sink no more than the guard before it. Applied to every gate on the free clock,
# the same step left an SRAM 113 ps late (run 36), so it stays with these.
# rise_arrival, mean_arrival, sta_pin and net_driver come from sram_clocks.tcl, sourced before.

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

lassign [mean_arrival $clock] mean count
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
    set net [$clock_iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $upper
    estimate_parasitics -placement
    lassign [branch_span $clock $pins] new_early new_late
    if {$new_early - $mean < -$branch_guard || $new_late >= $late} {
      $clock_iterm disconnect
      $clock_iterm connect $net
      estimate_parasitics -placement
      break
    }
    incr raised
    puts [format "gate branches: %s raised above %s, %d sinks now from %+.1f to %+.1f ps of the mean" \
      $gate_name [[$driver getInst] getName] [llength $pins] [expr {$new_early - $mean}] [expr {$new_late - $mean}]]
    set early $new_early
    set late $new_late
  }
}
puts "gate branches: $raised levels raised"
