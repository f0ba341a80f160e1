# hang each SRAM gate on the built tree, on the net below its own branch whose
# arrival brings the macro clock pin nearest the registers' mean arrival
# ::sram_gates comes from the hook before the tree: {gate instance, net it was on}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock clk_pll

# with two corners loaded, arrivals are read at the slow one
proc rise_arrival {clock pin} {
  with_output_to_variable text { report_arrival -scene $::env(CORNER) -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# nets below a branch, through buffers only, so the gating stays as it was
proc branch_nets {block net_name} {
  set nets {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
# clock wires priced as routed, since the platform's values put a long wire to an SRAM about 90 ps
# later than the router does; every step of the tree hook after this one judges with them
source $::env(FLOW_DIR)clock_rc.tcl
estimate_parasitics -placement

# mean late arrival at the register clock pins, and their count
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [get_property $pin instance]
    if {[regexp {^(ICG|fakeram)} [get_property $inst ref_name]]} continue
    set late [rise_arrival $clock $pin]
    if {$late eq ""} continue
    set sum [expr {$sum + $late}]
    incr count
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

# the target: mean arrival at the register clock pins
lassign [mean_arrival $clock] target count
if {!$count} {
  utl::error FLW 950 "no register clock pins reached by $clock"
}
puts [format "SRAM gates: target arrival %.1f ps over %d registers" $target $count]

# nets of the tree below a net, each with the arrival at its driver and the distance from a
# point to its nearest pin; always_on_clocks.tcl chooses from them too
proc tree_candidates {block clock net_name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach net [branch_nets $block $net_name] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set late [rise_arrival $clock [sta_pin $driver]]
    if {$late eq ""} continue
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {min($distance, (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu))}]
    }
    lappend candidates [list [$net getName] $late $distance]
  }
  return $candidates
}

# candidates of each gate
set choices {}
set hung [dict create]
foreach entry $::sram_gates {
  lassign $entry gate_name net_name
  lassign [[$block findInst $gate_name] getLocation] gate_x gate_y
  set candidates [tree_candidates $block $clock $net_name $gate_x $gate_y]
  if {![llength $candidates]} {
    utl::error FLW 951 "no tree net below $net_name for $gate_name"
  }
  dict set choices $gate_name $candidates
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# moves a clock input pin from its net to the input net of the buffer that drives it, and returns
# the net it was on, or "" where no buffer drives it and nothing moved
proc raise_clock_pin {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  reconnect $iterm [[[$driver getInst] findITerm A] getNet]
  estimate_parasitics -placement
  return $net
}

proc hang {block gate_name net_name} {
  reconnect [[$block findInst $gate_name] findITerm CLK] [$block findNet $net_name]
}

proc macro_arrival {block clock gate_name} {
  set arrival [rise_arrival $clock [sta_pin [macro_pin $block $gate_name]]]
  if {$arrival eq ""} {
    utl::error FLW 952 "no arrival at the SRAM behind $gate_name"
  }
  return $arrival
}

# a gate beside the root drives its long wire through a strong buffer beside it, so that the
# SRAM's clock pin keeps its slew; below the gate, it toggles only while the bank is clocked
proc macro_pin {block gate_name} {
  foreach iterm [[[[$block findInst $gate_name] findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  foreach iterm [[[[$block findInst $gate_name] findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sram_clock* [$inst getName]]} {
      return [macro_pin_below $block $inst]
    }
  }
  utl::error FLW 953 "no SRAM behind $gate_name"
}

proc macro_pin_below {block inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
    return [macro_pin_below $block [$iterm getInst]]
  }
  utl::error FLW 954 "no SRAM below [$inst getName]"
}

# inserts a buffer of the given cell between the gate and what its clock output drives, beside the gate
proc below_gate {block gate_name cell prefix} {
  set gate [$block findInst $gate_name]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $prefix -net_name $prefix
  set new ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
      set new [$iterm getInst]
    }
  }
  if {$new eq ""} {
    utl::error FLW 955 "no buffer inserted below $gate_name"
  }
  lassign [$gate getLocation] x y
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  return $new
}

# and a second one beside the SRAM's clock pin, so that the pin's slew is that of a short wire
set cluster_gates $::cluster_sram_gates
foreach gate_name $cluster_gates {
  below_gate $block $gate_name BUFx12_ASAP7_75t_L sram_clock_drive
  set pin [macro_pin $block $gate_name]
  set driver [[net_driver [$pin getNet]] getInst]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [sta_pin $pin] -buffer_name sram_clock_repeat \
    -net_name sram_clock_repeat
  set repeater [[net_driver [$pin getNet]] getInst]
  if {$repeater eq $driver} {
    utl::error FLW 957 "no repeater inserted ahead of [[$pin getInst] getName]"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  $repeater setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
  $repeater setPlacementStatus PLACED
}
estimate_parasitics -placement

# the estimate puts the end of a gate's long wire later than the router does, by about 0.5 ps for
# each micrometre over 90 (run 33: eight SRAMs 73 to 146 um from their gates beside the root), so
# such a gate aims that much late
proc gate_target {block gate_name target cluster_gates} {
  if {$gate_name ni $cluster_gates} {
    return $target
  }
  lassign [[$block findInst $gate_name] getLocation] gate_x gate_y
  lassign [[macro_pin $block $gate_name] getAvgXY] found pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu)}]
  return [expr {$target + 0.5 * ($distance - 90.0)}]
}

# up to four nets of each gate are tried, each time the likeliest one not yet tried, and the
# nearest to the target is kept; the first guess takes 80 ps for the gate and its wire, later
# guesses what the last try measured, and distance costs 0.3 ps/um, since a long wire also
# slows the registers on the chosen net
foreach entry $::sram_gates {
  set gate_name [lindex $entry 0]
  set gate_target [gate_target $block $gate_name $target $cluster_gates]
  set offset 80.0
  set tried {}
  set best ""
  for {set try 0} {$try < 4} {incr try} {
    set pick ""
    foreach candidate [dict get $choices $gate_name] {
      lassign $candidate net_name late distance
      if {$net_name in $tried} continue
      set guess [expr {abs($late + $offset - $gate_target) + 0.3 * $distance}]
      if {$pick eq "" || $guess < [lindex $pick 0]} {
        set pick [list $guess $net_name $late $distance]
      }
    }
    if {$pick eq ""} break
    lassign $pick guess net_name late distance
    lappend tried $net_name
    hang $block $gate_name $net_name
    estimate_parasitics -placement
    set arrival [macro_arrival $block $clock $gate_name]
    set offset [expr {$arrival - $late}]
    set cost [expr {abs($arrival - $gate_target) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net_name $distance [expr {$arrival - $gate_target}]]
    }
  }
  hang $block $gate_name [lindex $best 1]
  dict set hung $gate_name [lrange $best 1 end]
}

# a gate that still comes early, where its branch has no net between two levels, gets a buffer
# ahead; a gate beside the root gets its delay below it instead, up to four buffers
dict for {gate_name choice} $hung {
  if {[lindex $choice 2] > -12.0 || $gate_name in $cluster_gates} continue
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin $clock_pin] \
    -buffer_name sram_clock_delay -net_name sram_clock_delay
}
estimate_parasitics -placement
foreach gate_name $cluster_gates {
  for {set added 0} {$added < 4} {incr added} {
    set early [expr {[gate_target $block $gate_name $target $cluster_gates] - [macro_arrival $block $clock $gate_name]}]
    if {$early < 12.0} break
    below_gate $block $gate_name [expr {$early > 30.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}] sram_clock_delay
    estimate_parasitics -placement
  }
}

dict for {gate_name choice} $hung {
  lassign $choice net_name distance
  set arrival [macro_arrival $block $clock $gate_name]
  puts [format "SRAM gate hung: %s on %s (%.0f um), macro at %.1f ps, %+.1f from the target" \
    $gate_name $net_name $distance $arrival [expr {$arrival - $target}]]
}
