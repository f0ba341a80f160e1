# clock insertion and skew of one functional mode on a database after the tree

set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0

# mode: constraints, clock and the source gate's clock pin that starts the insertion
set modes {
  full    {sdc constraints/full.sdc    clock clk_pll source u_clk.u_pll_gate.u_cell/CLK}
  economy {sdc constraints/economy.sdc clock clk_cnv source u_clk.u_cnv_gate.u_cell/CLK}
}
set mode $::env(CHECK_MODE)
if {![dict exists $modes $mode]} {
  puts "FAIL unknown mode $mode"
  exit 1
}
set clock [dict get $modes $mode clock]
set source_name [dict get $modes $mode source]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set failures 0
proc fail {what} {
  global failures
  puts "FAIL $what"
  incr failures
}

set block [ord::get_db_block]
set source_inst [$block findInst [lindex [split $source_name /] 0]]
if {$source_inst eq "NULL"} {
  puts "FAIL no source gate $source_name"
  exit 1
}

# sinks: register and macro clock pins behind the source gate
# clock gates, buffers and the OR pass the edge on, anything else ends the walk
proc clock_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# each sink: pin name, kind, STA pin, the clock gates passed after the start (the source gate, so
# those after the OR) and the database pin
proc walk_tree {start_inst} {
  set sinks {}
  set passed 0
  set queue {}
  foreach output [clock_outputs $start_inst] {
    lappend queue [list $output {}]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver chain
    set net [$driver getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $pin_name]
      if {[$master isBlock]} {
        lappend sinks [list [get_full_name $pin] macro $pin $chain $iterm]
        continue
      }
      set gate [regexp {^ICG} [$master getName]]
      if {$gate && [[$iterm getMTerm] getName] eq "CLK"} {
        incr passed
        foreach output [clock_outputs $inst] {
          lappend queue [list $output [linsert $chain end [get_full_name [get_cells [$inst getName]]]]]
        }
      } elseif {!$gate && [get_property $pin is_register_clock]} {
        lappend sinks [list [get_full_name $pin] register $pin $chain $iterm]
      } elseif {!$gate && [regexp {^(BUF|INV|HB|OR|AND|CKINV)} [$master getName]]} {
        incr passed
        foreach output [clock_outputs $inst] {
          lappend queue [list $output $chain]
        }
      } else {
        fail "clock reaches a logic pin $pin_name"
      }
    }
  }
  return [list $sinks $passed]
}

set or_name u_clk.u_rx_or.u_cell
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]

# self-test: a chain of four buffers in front of one register clock pin
if {$fault eq "leaf_delay"} {
  lassign [walk_tree $source_inst] sinks
  set victim ""
  foreach sink $sinks {
    if {[lindex $sink 1] eq "register"} {
      set victim [lindex $sink 2]
      break
    }
  }
  set load $victim
  for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
      -buffer_name check_fault_buf_$stage -net_name check_fault_net_$stage]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
  }
  puts "self-test: four buffers ahead of [get_full_name $victim]"
}

# self-test: gates ahead of the register behind the most gates, until it is behind three
if {$fault eq "gate_depth"} {
  set victim {}
  lassign [walk_tree $source_inst] sinks
  foreach row $sinks {
    if {[lindex $row 1] ne "register"} continue
    if {![llength $victim] || [llength [lindex $row 3]] > [llength [lindex $victim 3]]} {
      set victim $row
    }
  }
  set load [lindex $victim 4]
  set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  set added 0
  for {set depth [llength [lindex $victim 3]]} {$depth < 3} {incr depth} {
    set gate [odb::dbInst_create $block $gate_master check_fault_gate_$depth]
    $gate setLocation {*}[[$load getInst] getLocation]
    $gate setPlacementStatus PLACED
    set gated_net [odb::dbNet_create $block check_fault_gated_$depth]
    [$gate findITerm CLK] connect [$load getNet]
    $load disconnect
    $load connect $gated_net
    [$gate findITerm GCLK] connect $gated_net
    set load [$gate findITerm CLK]
    incr added
  }
  puts "self-test: $added gates ahead of [lindex $victim 0]"
}

# self-test: the OR under another name
if {$fault eq "no_or"} {
  [$block findInst $or_name] rename check_fault_or
  puts "self-test: $or_name renamed"
}

# self-test: every gate after the source gates bypassed, its loads moved to its clock net
if {$fault eq "no_gates"} {
  set source_gates {}
  dict for {name settings} $modes {
    lappend source_gates [lindex [split [dict get $settings source] /] 0]
  }
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || [$inst getName] in $source_gates} continue
    set clock_net [[$inst findITerm CLK] getNet]
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      $load disconnect
      $load connect $clock_net
    }
    incr bypassed
  }
  puts "self-test: $bypassed gates bypassed"
}

set ::clock_tree_built 1
read_sdc [dict get $modes $mode sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] clock_rc.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  # the routed database with its extracted parasitics
  read_spef $::env(CHECK_SPEF)
} else {
  # the router lays the trunk at the layers' own width, so the rule would halve its estimated
  # resistance; it is dropped in this session only
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  estimate_parasitics -$::env(CHECK_PARASITICS)
}

lassign [walk_tree $source_inst] sinks passed
puts "mode $mode: clock $clock, [llength $sinks] sinks behind $source_name, $passed clock cells passed"
if {![llength $sinks]} {
  fail "no sinks behind $source_name"
}

# a root gate and one unit gate at most between the OR and any clock pin; each further gate
# costs about 13 ps of insertion against a margin of 14.5 ps
set gate_limit 2
set or_inst [$block findInst $or_name]
if {$or_inst eq "NULL"} {
  puts "FAIL no clock OR $or_name"
  exit 1
}
set depth_pins [dict create]
set deepest {}
set over 0
foreach row [lsort -index 0 $sinks] {
  set depth [llength [lindex $row 3]]
  dict incr depth_pins $depth
  if {$depth > $gate_limit} {
    incr over
  }
  if {![llength $deepest] || $depth > [llength [lindex $deepest 3]]} {
    set deepest $row
  }
}
foreach depth [lsort -integer [dict keys $depth_pins]] {
  puts "gate depth $depth, clock pins [dict get $depth_pins $depth]"
}
if {![llength $deepest] || ![llength [lindex $deepest 3]]} {
  fail "no clock gates between $or_name and the clock pins"
} else {
  lassign $deepest pin_name kind pin chain
  puts "gate depth worst [llength $chain] at $pin_name: [join $chain { > }]"
  if {$over} {
    fail "gate depth [llength $chain] over $gate_limit at $pin_name, $over of [llength $sinks] clock pins over"
  }
}

# early and late arrival of a rising clock edge as a rising pin
proc arrival {clock pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

set reference [arrival $clock [get_pins $source_name]]
if {![llength $reference]} {
  puts "FAIL no arrival of $clock at $source_name"
  exit 1
}
lassign $reference reference_early reference_late

# stage by stage along the root
set stages [list $source_name [regsub {/CLK$} $source_name /GCLK] $or_name/Y]
foreach gate {ncp ext out tab} {
  lappend stages u_clk.u_${gate}_gate.u_cell/GCLK
}
foreach pin_name $stages {
  set times [arrival $clock [get_pins $pin_name]]
  if {![llength $times]} {
    fail "no arrival of $clock at $pin_name"
    continue
  }
  puts [format "root %-34s early %6.1f  late %6.1f ps" $pin_name \
    [expr {[lindex $times 0] - $reference_early}] [expr {[lindex $times 1] - $reference_late}]]
}

# insertion of each sink from the source gate's clock pin
set rows {}
set macros 0
foreach sink $sinks {
  lassign $sink pin_name kind pin
  set times [arrival $clock $pin]
  if {![llength $times]} {
    fail "no rising arrival of $clock at $pin_name"
    continue
  }
  if {$kind eq "macro"} {
    incr macros
  }
  lappend rows [list $pin_name $kind [expr {[lindex $times 0] - $reference_early}] \
    [expr {[lindex $times 1] - $reference_late}]]
}

# every macro clock pin must be on the tree
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr macro_pins
    }
  }
}
if {$macros != $macro_pins} {
  fail "$macros of $macro_pins SRAM clock pins behind $source_name"
}

if {[llength $rows]} {
  set by_late [lsort -real -index 3 $rows]
  set by_early [lsort -real -index 2 $rows]
  set latest [lindex $by_late end]
  set earliest_late [lindex $by_late 0]
  set earliest [lindex $by_early 0]
  set insertion_max [lindex $latest 3]
  set insertion_min [lindex $earliest 2]
  set skew [expr {$insertion_max - [lindex $earliest_late 3]}]
  set early_skew [expr {[lindex [lindex $by_early end] 2] - $insertion_min}]
  # mean and port offsets go by the midpoint of early and late, as the port budgets do
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + ([lindex $row 2] + [lindex $row 3]) / 2}]
  }
  set mean [expr {$sum / [llength $rows]}]

  puts [format "insertion max %.1f ps at %s" $insertion_max [lindex $latest 0]]
  puts [format "insertion min %.1f ps at %s" $insertion_min [lindex $earliest 0]]
  puts [format "insertion mean %.1f ps" $mean]
  puts [format "skew %.1f ps late, %.1f ps early" $skew $early_skew]
  puts "registers [expr {[llength $rows] - $macros}], SRAM clock pins $macros"

  set macro_rows [lsearch -all -inline -index 1 $rows macro]
  if {[llength $macro_rows]} {
    set macro_late [lsort -real -index 3 $macro_rows]
    puts [format "SRAM insertion late %.1f to %.1f ps" [lindex $macro_late 0 3] [lindex $macro_late end 3]]
  }

  if {$insertion_max > $insertion_limit} {
    fail [format "insertion %.1f ps over %.0f ps" $insertion_max $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %.1f ps over %.0f ps (%s to %s)" $skew $skew_limit \
      [lindex $earliest_late 0] [lindex $latest 0]]
  }

  # registers on port paths against the mean arrival
  set stream_inputs [get_ports {in_valid in_type* in_data* out_ready}]
  set stream_outputs [get_ports {in_ready out_valid out_llr* out_tag*}]
  set port_registers [dict create]
  foreach pin [get_fanout -from $stream_inputs -endpoints_only] {
    dict set port_registers [get_full_name [get_property $pin instance]] 1
  }
  foreach pin [get_fanin -to $stream_outputs -startpoints_only] {
    dict set port_registers [get_full_name [get_property $pin instance]] 1
  }
  set port_worst 0.0
  set port_pin ""
  set port_count 0
  foreach row $rows {
    set inst [lindex [split [lindex $row 0] /] 0]
    if {![dict exists $port_registers $inst]} continue
    incr port_count
    set offset [expr {abs(([lindex $row 2] + [lindex $row 3]) / 2 - $mean)}]
    if {$offset > $port_worst} {
      set port_worst $offset
      set port_pin [lindex $row 0]
    }
  }
  puts [format "port registers %d, farthest %.1f ps from the mean at %s" $port_count $port_worst $port_pin]
  if {!$port_count} {
    fail "no port registers found"
  } elseif {$port_worst > $port_limit} {
    fail [format "port register %.1f ps from the mean arrival, over %.0f ps" $port_worst $port_limit]
  }

  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel "# pin kind early_ps late_ps"
    foreach row $by_late {
      puts $channel [format "%s %s %.1f %.1f" {*}$row]
    }
    close $channel
  }
}

# enable setup slack of every clock gate in this mode, with the mode's derates; a report, not a limit
# (the sign-off's timing check judges these paths with every other)
set gate_rows {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set slack [get_property [get_pins $name/ENA] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend gate_rows [list $name none]
  } else {
    lappend gate_rows [list $name [format %.1f $slack]]
  }
}
foreach row [lsort -index 0 $gate_rows] {
  puts [format "gate enable %-52s setup slack %s ps" {*}$row]
}
puts "gate enables [llength $gate_rows]"
if {![llength $gate_rows]} {
  fail "no clock gates found"
}

if {$failures} {
  puts "clock check $mode: $failures failures"
  exit 1
}
puts "clock check $mode: clean"
