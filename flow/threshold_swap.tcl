# storage flip-flops to the kit's SRAM flavour, and repair cells back to RVT, where slack allows
# one mode a session, timed at the slow corner and the fast one together

set corners $::env(THRESHOLD_CORNERS)
set slow [lindex $corners 0]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(THRESHOLD_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(THRESHOLD_DB)

set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster DFFHQNx1_ASAP7_75t_SRAM] eq "NULL"} {
  read_lef -library $::env(THRESHOLD_LEF)
}

set ::clock_tree_built 1
read_sdc $::env(THRESHOLD_SDC)
set_propagated_clock [all_clocks]

# the registers that the port budgets count from, chosen again as the constraints chose them,
# before the parasitics are read; their clock arrival is every port's reference, so they keep
# their flavour and their leaf nets count for port paths
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    lappend references [[sta::sta_to_db_pin [lindex $words [expr {$at + 1}]]] getInst]
  }
}
puts "threshold: [llength $references] port reference registers: [lmap inst $references {$inst getName}]"

# the given parasitics, or those extracted here with the platform's rules
# each corner reads the file itself, since one read for all corners leaves fast-corner hold off
if {[info exists ::env(THRESHOLD_SPEF)] && $::env(THRESHOLD_SPEF) ne ""} {
  set spef $::env(THRESHOLD_SPEF)
} else {
  set spef [file rootname $::env(THRESHOLD_OUT)].spef
  extract_parasitics -ext_model_file $::env(THRESHOLD_RULES)
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
puts "threshold: parasitics from $spef"

set flavours {R RVT L LVT SL SLVT SRAM SRAM}
proc flavour {master_name} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> suffix]} {
    return other
  }
  return [dict get $::flavours $suffix]
}

proc unit {inst_name} {
  set levels [split [string map {\\ {}} $inst_name] .]
  if {[llength $levels] < 2} {
    return "(top level)"
  }
  return [regsub -all {\[\d+\]} [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .] {[*]}]
}

# what a cell is there for, from the name that its step gave it
proc cell_class {inst_name} {
  if {[dict exists $::clock_cells $inst_name] || [string match clkbuf* $inst_name] || [string match sram_clock* $inst_name]} {
    return "clock network"
  }
  foreach {pattern class} {hold* "hold repair" rebuffer* "setup repair" remap* "setup repair" load_slew* "slew repair"
                           input* "port buffers" output* "port buffers"} {
    if {[string match $pattern $inst_name]} {
      return $class
    }
  }
  return "synthesized logic"
}

# leakage at the slow corner by flavour and by unit, without fill, decap and tap cells, which have no Liberty
proc report_leakage {title} {
  set scene [sta::find_scene $::slow]
  array set by_flavour {}
  array set by_unit {}
  array set by_class {}
  set total 0.0
  set modelled [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {![dict exists $modelled [$master getName]]} {
      dict set modelled [$master getName] [llength [get_lib_cells -quiet */[$master getName]]]
    }
    if {![dict get $modelled [$master getName]]} {
      utl::error FLW 962 "no Liberty cell for [$master getName]"
    }
    set leakage [expr {[lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 2] * 1e6}]
    set total [expr {$total + $leakage}]
    set master_flavour [flavour [[$inst getMaster] getName]]
    foreach key [list by_flavour($master_flavour) by_unit([unit [$inst getName]]) \
                   by_class([cell_class [$inst getName]],$master_flavour)] {
      if {![info exists $key]} {
        set $key 0.0
      }
      set $key [expr {[set $key] + $leakage}]
    }
  }
  puts [format "leakage %s at %s: %.2f uW of standard cells" $title $::slow $total]
  foreach {name value} [lsort -stride 2 -index 1 -real -decreasing [array get by_flavour]] {
    puts [format "leakage %s flavour %-6s %9.2f uW" $title $name $value]
  }
  foreach {name value} [lsort -stride 2 -index 1 -real -decreasing [array get by_unit]] {
    puts [format "leakage %s unit %-28s %9.2f uW" $title $name $value]
  }
  foreach {name value} [lsort -stride 2 -index 0 [array get by_class]] {
    lassign [split $name ,] class cell_flavour
    puts [format "leakage %s class %-20s %-5s %9.2f uW" $title $class $cell_flavour $value]
  }
}

proc report_slack {title} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $title $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# worst setup of any pin of a cell, and worst hold at its data inputs, over all corners
proc cell_slack {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL" || [get_property $pin is_register_clock]} continue
    set late [get_property $pin slack_max]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      set setup [expr {min($setup, $late)}]
    }
    if {[$iterm isInputSignal]} {
      set early [get_property $pin slack_min]
      if {[string is double -strict $early] && abs($early) < 1e6} {
        set hold [expr {min($hold, $early)}]
      }
    }
  }
  return [list $setup $hold]
}

proc swap {inst master} {
  if {[odb::dbStringProperty_find $inst threshold_from] eq "NULL"} {
    odb::dbStringProperty_create $inst threshold_from [[$inst getMaster] getName]
  }
  $inst swapMaster $master
}

proc undo {inst} {
  set property [odb::dbStringProperty_find $inst threshold_from]
  $inst swapMaster [$::db findMaster [$property getValue]]
  odb::dbProperty_destroy $property
}

# guards on top of each measured loss, the router's hold margin for hold, and for setup the most that
# sign-off read below this session on a path of raised cells (24 ps, run 15)
set setup_guard 30.0
set hold_guard 5.0

# a trial swap of every candidate left measures what the swap costs, and rounds repeat while some pass.
# Setup slack only falls as more cells are swapped, so a cell whose own slack in the trial stays above
# the guard is safe in any choice. Hold at a swapped flip-flop's input falls further where its driver
# keeps the faster cell, so there the largest hold loss of the trial plus the hold guard is the margin.
proc choose {kind all_candidates} {
  set candidates {}
  foreach {inst master} $all_candidates {
    if {[$inst getMaster] ne $master} {
      lappend candidates $inst $master
    }
  }
  set before [dict create]
  foreach {inst master} $candidates {
    dict set before $inst [cell_slack $inst]
  }
  set originals {}
  foreach {inst master} $candidates {
    lappend originals $inst [$inst getMaster]
    $inst swapMaster $master
  }
  set trial [dict create]
  set setup_losses {}
  set hold_loss 0.0
  foreach {inst master} $candidates {
    lassign [dict get $before $inst] setup hold
    lassign [cell_slack $inst] trial_setup trial_hold
    dict set trial $inst $trial_setup
    if {$setup < 1e9 && $trial_setup < 1e9} {
      lappend setup_losses [expr {$setup - $trial_setup}]
    }
    if {$hold < 1e9 && $trial_hold < 1e9} {
      set hold_loss [expr {max($hold_loss, $hold - $trial_hold)}]
    }
  }
  # the leakage floor: every candidate of the first round in its new flavour
  if {$kind eq "highest" && ![info exists ::floor_reported]} {
    report_leakage "with every candidate swapped"
    set ::floor_reported 1
  }
  foreach {inst master} $originals {
    $inst swapMaster $master
  }

  set setup_losses [lsort -real $setup_losses]
  puts [format "threshold %s: %d candidates, setup loss in the trial median %.1f ps, largest %.1f ps, largest hold loss %.1f ps" \
    $kind [expr {[llength $candidates] / 2}] [lindex $setup_losses [expr {[llength $setup_losses] / 2}]] \
    [lindex $setup_losses end] $hold_loss]
  set hold_margin [expr {$hold_loss > 0.0 ? $hold_loss + $::hold_guard : -1e9}]
  puts [format "threshold %s: setup margin each cell's own loss plus %.1f ps, hold margin %s" $kind $::setup_guard \
    [expr {$hold_loss > 0.0 ? [format "%.1f ps" $hold_margin] : "none"}]]

  set chosen 0
  foreach {inst master} $candidates {
    set hold [lindex [dict get $before $inst] 1]
    if {[dict get $trial $inst] > $::setup_guard && $hold > $hold_margin} {
      swap $inst $master
      incr chosen
    }
  }
  puts "threshold $kind: $chosen swapped"
  return $chosen
}

# swapped cells that load a net: a flip-flop in the SRAM flavour has less clock pin and data pin
# capacitance than its twin, so it moves the delay of the net's driver without being on the path
proc swapped_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[odb::dbStringProperty_find $inst threshold_from] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net on a register's clock pin
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the nets of a register's clock path, from its leaf net up through buffers, inverters and gates
# to a port or the clock mux; flip-flops hang on upper nets too, and their pin load moves every
# leaf below
proc clock_path_nets {inst} {
  set nets {}
  set net [clock_net $inst]
  while {$net ne "NULL" && [llength $nets] < 40 && $net ni $nets} {
    lappend nets $net
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$driver getMaster] getName]]} break
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return $nets
}

# a swapped cell on a path under the floor goes back, until no such path is left; a floor set by
# the layout's own worst path leaves that path, at the floor, alone. A path that holds no swapped
# cell takes back the swapped loads of its nets and of its registers' clock path nets, and the
# swapped drivers of its cells' side inputs.
proc settle {setup_floor hold_floor} {
  for {set round 1} {$round <= 10} {incr round} {
    set ends [concat \
      [find_timing_paths -path_delay max -slack_max [expr {$setup_floor - 0.05}] -group_path_count 100000 -endpoint_path_count 1] \
      [find_timing_paths -path_delay min -slack_max [expr {$hold_floor - 0.05}] -group_path_count 100000 -endpoint_path_count 1]]
    if {![llength $ends]} {
      return
    }
    set undone [dict create]
    set by_load 0
    foreach end $ends {
      set on_path {}
      set nearby {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[odb::dbStringProperty_find $inst threshold_from] ne "NULL"} {
          lappend on_path $inst
        }
        lappend nearby {*}[swapped_loads [$iterm getNet]]
        # a pin's slew is the worst over all of the cell's input arcs, so a slower driver on a
        # side input slows the path too
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set driver [net_driver [$input getNet]]
          if {$driver ne "" && [odb::dbStringProperty_find [$driver getInst] threshold_from] ne "NULL"} {
            lappend nearby [$driver getInst]
          }
        }
      }
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[get_property $pin is_port]} {
          foreach reference $::references {
            foreach net [clock_path_nets $reference] {
              lappend nearby {*}[swapped_loads $net]
            }
          }
          continue
        }
        foreach net [clock_path_nets [[sta::sta_to_db_pin $pin] getInst]] {
          lappend nearby {*}[swapped_loads $net]
        }
      }
      # with nothing swapped that near, the swapped loads of its cells' side inputs, which slow
      # those inputs and so the cells' output slews
      if {![llength $on_path] && ![llength $nearby]} {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          foreach input [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend nearby {*}[swapped_loads [$input getNet]]
            }
          }
        }
      }
      set chosen [expr {[llength $on_path] ? $on_path : $nearby}]
      if {![llength $on_path]} {
        # the slack property is in the constraints' time unit, picoseconds
        puts [format "threshold: path %s to %s at %.2f ps holds no swapped cell, %d swapped loads near it" \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
          [get_property $end slack] [llength $nearby]]
      }
      foreach inst $chosen {
        if {[dict exists $undone [$inst getName]]} continue
        undo $inst
        dict set undone [$inst getName] 1
        if {![llength $on_path]} {
          incr by_load
        }
      }
    }
    puts "threshold: round $round, [llength $ends] paths under the floor, [dict size $undone] cells back, $by_load of them loads"
    if {![dict size $undone]} {
      utl::error FLW 960 "paths under the floor hold no swapped cell, on them, on their nets, side inputs or clock path nets"
    }
  }
  utl::error FLW 961 "paths still under the floor after ten rounds"
}

set clock_cells [dict create]
set queue {}
foreach port {clk_pll clk_cnv scan_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "threshold: [dict size $clock_cells] cells on the clock network"

report_leakage before
report_slack before
set setup_floor $setup_guard
set hold_floor $hold_guard
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup_floor [expr {min($setup_floor, [sta::worst_slack_scene $scene max] * 1e12)}]
  set hold_floor [expr {min($hold_floor, [sta::worst_slack_scene $scene min] * 1e12)}]
}

# storage of the decoder, PLC gather, queues, configuration, bit-loading and buffer inputs
set storage_units {
  u_ncp.u_engine.* u_ncp.u_plc.* u_ncp.u_pq.* u_ncp.u_jobs.*
  u_extract.u_select.u_words.* u_extract.u_select.u_rows.*
  u_cfg.* u_bitload.* u_buf*.u_sram.*
}

if {[info exists ::env(THRESHOLD_SWAP)] && $::env(THRESHOLD_SWAP)} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^((SDF|DFF)[HL]Q?N?x\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base]} continue
    if {[string match *.u_cell $name] || $inst in $references} continue
    set inside 0
    foreach pattern $storage_units {
      if {[string match $pattern $name]} {
        set inside 1
        break
      }
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SRAM]
    if {$inside && $twin ne "NULL"} {
      lappend candidates $inst $twin
    }
  }
  for {set round 1} {$round <= 3 && [choose storage $candidates]} {incr round} {}
}

# repair cells in LVT or SLVT go back to RVT, but not those of the clock network in any mode,
# which is everything from the clock ports to the register clock pins
if {[info exists ::env(THRESHOLD_RAISE)] && $::env(THRESHOLD_RAISE)} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} continue
    if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TAPCELL|FILLER|DECAP)} $base]} continue
    if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin ne "NULL"} {
      lappend candidates $inst $twin
    }
  }
  # from the most slack down, each cell is raised and kept while the paths through it keep the guard
  set ranked {}
  foreach {inst twin} $candidates {
    lappend ranked [list [lindex [cell_slack $inst] 0] $inst $twin]
  }
  set raised 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry setup inst twin
    if {$setup <= $setup_guard} break
    swap $inst $twin
    if {[lindex [cell_slack $inst] 0] > $setup_guard} {
      incr raised
    } else {
      undo $inst
    }
  }
  puts "threshold repair: $raised of [llength $ranked] cells raised to RVT"
}

# every other cell off the clock network to the SRAM flavour where slack allows: logic, repair
# buffers and the remaining flip-flops, all of which leak about a fifth of RVT there
if {[info exists ::env(THRESHOLD_HIGHEST)] && $::env(THRESHOLD_HIGHEST)} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base]} continue
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} continue
    if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    if {[string match *.u_cell [$inst getName]] || $inst in $references} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SRAM]
    if {$twin ne "NULL"} {
      lappend candidates $inst $twin
    }
  }
  for {set round 1} {$round <= 3 && [choose highest $candidates]} {incr round} {}

  # the trial swaps every cell left at once, which no path near the guard passes; the rest go one at
  # a time from the most slack down, each kept while the paths through it keep both guards
  set ranked {}
  foreach {inst twin} $candidates {
    if {[$inst getMaster] ne $twin} {
      lappend ranked [list [lindex [cell_slack $inst] 0] $inst $twin]
    }
  }
  set started [clock seconds]
  set kept 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry setup inst twin
    if {$setup <= $setup_guard} break
    set prior [$inst getMaster]
    set raised [expr {[odb::dbStringProperty_find $inst threshold_from] ne "NULL"}]
    swap $inst $twin
    lassign [cell_slack $inst] setup hold
    if {$setup > $setup_guard && $hold > $hold_guard} {
      incr kept
    } elseif {$raised} {
      $inst swapMaster $prior
    } else {
      undo $inst
    }
  }
  puts "threshold highest: $kept of [llength $ranked] cells kept one at a time in [expr {[clock seconds] - $started}] s"
}

puts [format "threshold: floors setup %.1f ps, hold %.1f ps" $setup_floor $hold_floor]
settle $setup_floor $hold_floor

# swapped cells by unit and flavour
set counts [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst threshold_from]
  if {$property eq "NULL"} continue
  dict incr counts [list [unit [$inst getName]] [flavour [$property getValue]] [flavour [[$inst getMaster] getName]]]
}
foreach {key count} [lsort -stride 2 -index 0 $counts] {
  lassign $key name from to
  puts [format "swapped %-28s %-5s to %-5s %6d" $name $from $to $count]
}

report_leakage after
report_slack after
write_db $::env(THRESHOLD_OUT)
