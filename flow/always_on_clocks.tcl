# one leaf buffer for the always-on registers beside the root, hung on the free clock's tree
# where the registers' arrival comes nearest the mean of all registers ($target, from
# sram_clocks.tcl, sourced just before, with its procs)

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

  proc hang_leaf {leaf net} {
    set input [$leaf findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }

  # candidates: the free clock's nets, each with its driver's arrival and distance
  set free_net [[[$block findInst u_clk.u_rx_or.u_cell] findITerm Y] getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  set candidates {}
  foreach net [branch_nets $block [$free_net getName]] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set late [rise_arrival $clock [sta_pin $driver]]
    if {$late eq ""} continue
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {min($distance, (abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu))}]
    }
    lappend candidates [list $net $late $distance]
  }

  # as for the SRAM gates: up to four nets, the likeliest first, the best kept
  set offset 30.0
  set tried {}
  set best ""
  for {set try 0} {$try < 4} {incr try} {
    set pick ""
    foreach candidate $candidates {
      lassign $candidate net late distance
      if {[$net getName] in $tried} continue
      set guess [expr {abs($late + $offset - $target) + 0.3 * $distance}]
      if {$pick eq "" || $guess < [lindex $pick 0]} {
        set pick [list $guess $net $late $distance]
      }
    }
    if {$pick eq ""} break
    lassign $pick guess net late distance
    lappend tried [$net getName]
    hang_leaf $leaf $net
    estimate_parasitics -placement
    set arrival [rise_arrival $clock $probe]
    set offset [expr {$arrival - $late}]
    set cost [expr {abs($arrival - $target) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "no free clock net for the always-on registers' leaf"
  }
  hang_leaf $leaf [lindex $best 1]
  estimate_parasitics -placement

  # still early: delay ahead of the leaf, up to three buffers
  for {set added 0} {$added < 3} {incr added} {
    if {$target - [rise_arrival $clock $probe] < 12.0} break
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin [$leaf findITerm A]] \
      -buffer_name clkbuf_always_on_delay -net_name clknet_always_on_delay
    estimate_parasitics -placement
  }
  puts [format "always-on registers: %d on one leaf on %s (%.0f um), at %.1f ps, %+.1f from the target" \
    $count [[lindex $best 1] getName] [lindex $best 2] [rise_arrival $clock $probe] \
    [expr {[rise_arrival $clock $probe] - $target}]]
}
