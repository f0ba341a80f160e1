# port timing of the final netlist in one mode at one corner, in the terms of a timing view

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# the first row and column of the view's tables: ports switch at once and outputs carry no load
set_input_transition 0 [all_inputs]
# a load of 0 given for min and max together leaves the constraint's load in place
set_load -min 0 [all_outputs]
set_load -max 0 [all_outputs]

proc cell_of {pin} {
  get_property [$pin instance] ref_name
}

set report [open $::env(CHECK_REPORT) w]
puts $report "session $::env(CHECK_MODE) $::env(CHECK_CORNER)"

# clock sources carry no port timing
set sources {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend sources [get_full_name $pin]
  }
}

# arrival of a clock edge at a register's clock pin, early for setup and late for hold
proc clock_arrival {pin clock edge side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> name mark]
          && $name eq $clock && ($mark eq "^") == ($edge eq "rise")} {
        lappend found [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    puts "no $clock $edge arrival at [get_full_name $pin]"
    exit 1
  }
  tcl::mathfunc::$side {*}$found
}

# inputs: setup is the data delay from the port less the capture latency plus the check,
# hold the other way round; the port's own input delay drops out, and so does a bound that
# ignores clock latency, which the view does not carry
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} continue
      set clock [get_name [$edge clock]]
      set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set check [sta::time_sta_ui [$end margin]]
      set clock_pin [get_property $end endpoint_clock_pin]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$delay - [clock_arrival $clock_pin $clock $clock_edge min] + $check}]
      } else {
        set kind hold
        set value [expr {[clock_arrival $clock_pin $clock $clock_edge max] - $delay + $check}]
      }
      set pin [$end pin]
      puts $report [format "input %s %s %s %s %s %.3f %s %s" $name $transition $clock $clock_edge \
        $kind $value [get_full_name $pin] [cell_of $pin]]
    }
  }
}

# outputs: arrival from the clock edge at its port, over every launch, without derates,
# since the view's clock-to-output arcs hold none
foreach corner_derate {-early -late} {
  set_timing_derate $corner_derate 1.0 -cell_delay
  set_timing_derate $corner_derate 1.0 -net_delay
  set_timing_derate $corner_derate 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
}
# arrivals are searched on demand, so a whole search first leaves them at every port
worst_slack -max
worst_slack -min

foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]} {
          puts "unparsed tag at $name: $tag"
          exit 1
        }
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $clock_edge]]}]
        set launch [[$path start_path] pin]
        puts $report [format "output %s %s %s %s %s %.3f %s %s" $name $transition $clock $clock_edge $side $value \
          [get_full_name $launch] [cell_of $launch]]
      }
      $paths finish
    }
  }
}

puts $report "session complete"
close $report
