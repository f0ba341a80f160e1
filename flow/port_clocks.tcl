# port registers against the mean clock arrival
# a port register that comes more than the guard late takes its clock one net higher, one level at
# a time, while that brings it earlier and leaves it within the guard. Only the register moves,
# since dropping a delay stage that it shares would move every sink below the stage as well.

set block [ord::get_db_block]
set clock clk_pll
set port_guard 15.0

# rise_arrival, mean_arrival, sta_pin and net_driver come from sram_clocks.tcl, sourced
# before, whose clock wire values this step keeps

proc clock_pin_of {inst_name} {
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# loads of a net other than its driver
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

lassign [mean_arrival $clock] mean count
if {!$count} {
  utl::error FLW 955 "no register clock pins reached by $clock"
}

set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {in_valid in_type* in_data* out_ready}] -endpoints_only] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [get_ports {in_ready out_valid out_llr* out_tag*}] -startpoints_only] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}

# latest first, each stage dropped by connecting its load to its own input net
set late_registers {}
foreach name [dict keys $port_registers] {
  set pin [clock_pin_of $name]
  if {$pin eq ""} continue
  set late [rise_arrival $clock $pin]
  if {$late ne "" && $late - $mean > $port_guard} {
    lappend late_registers [list $name $late]
  }
}
puts [format "port clocks: mean arrival %.1f ps over %d registers, %d port registers, %d more than %.0f ps late" \
  $mean $count [dict size $port_registers] [llength $late_registers] $port_guard]

set raised 0
foreach entry [lsort -real -decreasing -index 1 $late_registers] {
  set name [lindex $entry 0]
  set pin [clock_pin_of $name]
  set clock_iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
  while {[rise_arrival $clock $pin] - $mean > $port_guard} {
    set before [rise_arrival $clock $pin]
    set net [raise_clock_pin $clock_iterm]
    if {$net eq ""} break
    set after [rise_arrival $clock $pin]
    if {$after - $mean < -$port_guard || $after >= $before} {
      $clock_iterm disconnect
      $clock_iterm connect $net
      estimate_parasitics -placement
      break
    }
    incr raised
    puts [format "port clocks: %s raised above %s, now %+.1f ps from the mean" $name \
      [[[net_driver $net] getInst] getName] [expr {$after - $mean}]]
  }
}
puts "port clocks: $raised port register clock pins raised"
