# one leaf buffer for the always-on registers beside the root, hung on the free clock's tree
# where the registers' arrival comes nearest the mean of all registers ($target, measured just
# before, with the procs of sram_clocks.tcl)

if {[llength $::always_on_registers]} {
  set db [ord::get_db]
  set leaf [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_always_on]
  set leaf_net [odb::dbNet_create $block clknet_always_on]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  set x 0
  set y 0
  foreach name $::always_on_registers {
    set inst [$block findInst $name]
    [$inst findITerm CLK] connect $leaf_net
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $::always_on_registers]
  $leaf setLocation [expr {$x / $count}] [expr {$y / $count}]
  $leaf setPlacementStatus PLACED
  set probe [sta_pin [[$block findInst [lindex $::always_on_registers 0]] findITerm CLK]]

  # candidates: the free clock's nets
  set free_net [[[$block findInst u_clk.u_rx_or.u_cell] findITerm Y] getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  set candidates [tree_candidates $block $clock [$free_net getName] $leaf_x $leaf_y]

  # as for the SRAM gates: up to four nets, the likeliest first, the best kept
  set offset 30.0
  set tried {}
  set best ""
  for {set try 0} {$try < 4} {incr try} {
    set pick ""
    foreach candidate $candidates {
      lassign $candidate net_name late distance
      if {$net_name in $tried} continue
      set guess [expr {abs($late + $offset - $target) + 0.3 * $distance}]
      if {$pick eq "" || $guess < [lindex $pick 0]} {
        set pick [list $guess $net_name $late $distance]
      }
    }
    if {$pick eq ""} break
    lassign $pick guess net_name late distance
    lappend tried $net_name
    reconnect [$leaf findITerm A] [$block findNet $net_name]
    estimate_parasitics -placement
    set arrival [rise_arrival $clock $probe]
    set offset [expr {$arrival - $late}]
    set cost [expr {abs($arrival - $target) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net_name $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "no free clock net for the always-on registers' leaf"
  }
  reconnect [$leaf findITerm A] [$block findNet [lindex $best 1]]
  estimate_parasitics -placement

  # still late: the leaf takes its clock one level higher, while that brings it nearer the target
  for {set raised 0} {$raised < 3} {incr raised} {
    set before [rise_arrival $clock $probe]
    if {$before - $target < 12.0} break
    set net [raise_clock_pin [$leaf findITerm A]]
    if {$net eq ""} break
    set after [rise_arrival $clock $probe]
    if {abs($after - $target) >= abs($before - $target)} {
      reconnect [$leaf findITerm A] $net
      estimate_parasitics -placement
      break
    }
    puts [format "always-on registers: leaf raised above %s, %+.1f ps from the target" \
      [[[net_driver $net] getInst] getName] [expr {$after - $target}]]
  }

  # still early: delay ahead of the leaf, up to three buffers
  for {set added 0} {$added < 3} {incr added} {
    if {$target - [rise_arrival $clock $probe] < 12.0} break
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin [$leaf findITerm A]] \
      -buffer_name clkbuf_always_on_delay -net_name clknet_always_on_delay
    estimate_parasitics -placement
  }
  puts [format "always-on registers: %d on one leaf below %s, at %.1f ps, %+.1f from the target" \
    $count [[[net_driver [[$leaf findITerm A] getNet]] getInst] getName] [rise_arrival $clock $probe] \
    [expr {[rise_arrival $clock $probe] - $target}]]
}
