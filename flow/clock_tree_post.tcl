source $::env(FLOW_DIR)sram_clocks.tcl

# a net that took SRAM gates, directly or through the delay buffer ahead of an early gate, also
# clocks other branches, which then wait for the long wires to the gates, so its driver takes a
# stronger buffer; a gate beside the root has its long wire below it
set block [ord::get_db_block]
set stronger [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set upsized 0
foreach entry $::sram_gates {
  if {[lindex $entry 0] in $::cluster_sram_gates} continue
  set net [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]
  set driver [[net_driver $net] getInst]
  if {[string match sram_clock* [$driver getName]]} {
    set driver [[net_driver [[$driver findITerm A] getNet]] getInst]
  }
  if {[regexp {^BUFx(2|4|6f|8)_} [[$driver getMaster] getName]]} {
    $driver swapMaster $stronger
    incr upsized
  }
}
puts "SRAM gate nets with a stronger driver: $upsized"

# the stronger drivers bring the SRAMs on those nets earlier: a gate that now comes more than
# 12 ps before the mean takes a delay buffer below it, up to two
estimate_parasitics -placement
lassign [mean_arrival $clock] target count
foreach entry $::sram_gates {
  set gate_name [lindex $entry 0]
  if {$gate_name in $::cluster_sram_gates} continue
  for {set added 0} {$added < 2} {incr added} {
    set early [expr {$target - [macro_arrival $block $clock $gate_name]}]
    if {$early < 12.0} break
    below_gate $block $gate_name BUFx2_ASAP7_75t_L sram_clock_delay
    estimate_parasitics -placement
    puts [format "SRAM gate %s %.1f ps early after the stronger drivers: a delay buffer below it" $gate_name $early]
  }
}

# the switch's registers on their source gate's clock net
set source_gates {clk_pll u_clk.u_pll_gate.u_cell clk_cnv u_clk.u_cnv_gate.u_cell}
foreach entry $::switch_registers {
  lassign $entry name port
  set net [[[$block findInst [dict get $source_gates $port]] findITerm CLK] getNet]
  [[$block findInst $name] findITerm CLK] connect $net
}
puts "switch registers on their source gate's clock net: [llength $::switch_registers]"

# the table gate sits beside the root, and its one wire runs about 120 um to the branch's root
# buffer by the tables: a buffer halfway along it repeats the edge
set drive [below_gate $block u_clk.u_tab_gate.u_cell BUFx12_ASAP7_75t_L tab_clock_drive]
foreach iterm [[[$drive findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set far [$iterm getInst]
  }
}
lassign [$drive getLocation] near_x near_y
lassign [$far getLocation] far_x far_y
$drive setLocation [expr {($near_x + $far_x) / 2}] [expr {($near_y + $far_y) / 2}]
estimate_parasitics -placement

source $::env(FLOW_DIR)gate_branches.tcl
source $::env(FLOW_DIR)port_clocks.tcl

# the always-on leaf is hung last, since a raised gate or a dropped stage moves the nets it could hang on
lassign [mean_arrival $clock] target count
source $::env(FLOW_DIR)always_on_clocks.tcl
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# the gates' enable slack is read after repair, and the moved chains' paths are repaired again
source $::env(FLOW_DIR)gate_chains.tcl

# early leaves in RVT
# a leaf whose registers all come more than 12 ps before the mean takes the RVT buffer of its size,
# which leaks about an eighth of the LVT one at SS and brings them a few picoseconds later; the
# trunk and the other leaves stay in LVT for the insertion limit
lassign [mean_arrival $clock] mean count
set leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {![regexp {^(BUFx\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
  set latest ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set latest ""
      break
    }
    set arrival [rise_arrival $clock [sta_pin $iterm]]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq "" || $latest - $mean > -12.0} continue
  set rvt [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$rvt eq "NULL"} continue
  $inst swapMaster $rvt
  incr leaves
}
estimate_parasitics -placement
puts "early clock leaves in RVT: $leaves"
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# trunk: every net of the tree that reaches no register or SRAM clock pin
# the rule is given after repair, because repair across a ruled net stops with ODB-0445
create_ndr -name clock_trunk -width *2 -spacing *2
set block [ord::get_db_block]
set queue {}
foreach port {clk_pll clk_cnv scan_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
set trunk 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 0
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG|OR3|AND2)} [$master getName]]} {
      set leaf 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend below [$output getNet]
      }
    }
  }
  lappend queue {*}$below
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk
}
puts "clock trunk nets with the double rule: $trunk"

report_worst_slack -max
report_worst_slack -min
report_tns
