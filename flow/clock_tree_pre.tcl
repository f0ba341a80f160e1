set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# root cells in LVT, the OR and the root gates a size up
set root_cells {
  u_clk.u_pll_gate.u_cell  ICGx2_ASAP7_75t_L
  u_clk.u_cnv_gate.u_cell  ICGx2_ASAP7_75t_L
  u_clk.u_scan_and.u_cell  AND2x2_ASAP7_75t_L
  u_clk.u_rx_or.u_cell     OR3x4_ASAP7_75t_L
  u_clk.u_ncp_gate.u_cell  ICGx4_ASAP7_75t_L
  u_clk.u_ext_gate.u_cell  ICGx4_ASAP7_75t_L
  u_clk.u_out_gate.u_cell  ICGx4_ASAP7_75t_L
  u_clk.u_tab_gate.u_cell  ICGx4_ASAP7_75t_L
}
foreach {name master} $root_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "no root cell $name"
  }
  $inst swapMaster [$db findMaster $master]
}

# corridor between the two SRAM rows
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set corridor_low [$core yMin]
set corridor_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set corridor_low [expr {max($corridor_low, [$box yMax])}]
  } else {
    set corridor_high [expr {min($corridor_high, [$box yMin])}]
  }
}
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {($corridor_low + $corridor_high) / 2}]
puts [format "clock root at %.1f %.1f um" [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]

# the OR in the middle, the source gates below it, the root gates in a row above
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_places {
  u_clk.u_rx_or.u_cell     0  0
  u_clk.u_pll_gate.u_cell -3 -1
  u_clk.u_cnv_gate.u_cell  0 -1
  u_clk.u_scan_and.u_cell  3 -1
  u_clk.u_ncp_gate.u_cell -6  1
  u_clk.u_ext_gate.u_cell -2  1
  u_clk.u_out_gate.u_cell  2  1
  u_clk.u_tab_gate.u_cell  6  1
}
foreach {name column row} $root_places {
  set inst [$block findInst $name]
  set x [expr {$center_x + $column * $dbu}]
  set y [expr {$center_y + $row * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# group gates on clk_rx stand in rows beside the root, so that the always-on branch stays a few
# micrometres long and each gated branch starts at the root like the unit branches; the SRAM
# gates are hung on the tree later
set root_names {}
foreach {name column row} $root_places {
  lappend root_names $name
}
set group_gates {}
foreach iterm [[[[$block findInst u_clk.u_rx_or.u_cell] findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [lsearch -exact $root_names [$inst getName]] >= 0} continue
  set drives_sram 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set drives_sram 1
    }
  }
  if {!$drives_sram} {
    lappend group_gates [$inst getName]
  }
}
set slot 0
foreach name [lsort $group_gates] {
  set row [lindex {2 -2 3 -3 4 -4} [expr {$slot / 10}]]
  set x [expr {$center_x + round((($slot % 10) * 1.62 - 7.29) * $dbu)}]
  set y [expr {$center_y + $row * $row_height}]
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend root_places $name 0 0
  incr slot
}
puts "group gates beside the root: $slot"
if {$slot > 60} {
  utl::error FLW 942 "$slot group gates do not fit beside the root"
}

detailed_placement
foreach {name column row} $root_places {
  [$block findInst $name] setPlacementStatus FIRM
}

# the SRAM gates come off the tree and are hung on it once it is built
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set gate_inst ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate_inst [$driver getInst]
      }
    }
    if {$gate_inst eq "" || ![regexp {^ICG} [[$gate_inst getMaster] getName]]} {
      utl::error FLW 941 "SRAM [$inst getName] is not clocked through a clock gate"
    }
    $gate_inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
    set clock_pin [$gate_inst findITerm CLK]
    lappend ::sram_gates [list [$gate_inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "SRAM gates off the tree: [llength $::sram_gates]"
