# port registers against the mean clock arrival
# the tree builder balances the free clock's registers against the gated branches with buffers
# that drive only another buffer; where a port register comes late, such stages on its branch
# are dropped, one at a time and only while the stage's delay leaves the register within the guard

set block [ord::get_db_block]
set clock clk_pll
set port_guard 15.0

# rise_arrival, mean_arrival, sta_pin and net_driver come from sram_clocks.tcl, sourced
# just before, whose last estimate of the parasitics this step starts from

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

# delay-only stages above a clock pin: a buffer whose single load is another buffer
proc delay_stages {clock_iterm} {
  set stages {}
  set net [$clock_iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend stages $inst
    }
    set net [[input_of $inst] getNet]
  }
  return $stages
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

set dropped 0
foreach entry [lsort -real -decreasing -index 1 $late_registers] {
  set name [lindex $entry 0]
  set pin [clock_pin_of $name]
  set clock_iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
  foreach stage [delay_stages $clock_iterm] {
    set offset [expr {[rise_arrival $clock $pin] - $mean}]
    if {$offset <= $port_guard} break
    set input [input_of $stage]
    set output_net [[$stage findITerm Y] getNet]
    set load [lindex [loads_of $output_net] 0]
    set stage_delay [expr {[rise_arrival $clock [sta_pin $load]] - [rise_arrival $clock [sta_pin $input]]}]
    if {$offset - $stage_delay < -$port_guard} continue
    set input_net [$input getNet]
    set stage_name [$stage getName]
    $load disconnect
    $input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output_net
    $load connect $input_net
    estimate_parasitics -placement
    incr dropped
    puts [format "port clocks: %s dropped (%.1f ps) for %s, now %+.1f ps from the mean" $stage_name \
      $stage_delay $name [expr {[rise_arrival $clock $pin] - $mean}]]
  }
}
puts "port clocks: $dropped delay stages dropped"
