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
set bank_gates {}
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
  } else {
    lappend bank_gates [$inst getName]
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

# the clock structure of runs/33, with FLOW_CLOCK_CLUSTER=1 (make CLOCK_CLUSTER=1)
set ::cluster_sram_gates {}
set ::switch_registers {}
set ::always_on_registers {}

# a register that starts a path to a stream or scan output stays where placement put it, by its
# port: the running flags reach in_ready and out_valid through the port block, and from the root
# that path missed by 38 ps after the tree's repair
set port_starts [dict create]
foreach pin [get_fanin -to [get_ports {in_ready out_valid out_llr* out_tag* scan_out*}] -startpoints_only] {
  dict set port_starts [get_full_name [get_property $pin instance]] 1
}

proc net_registers {net port_starts} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(ICG|BUF|OR3|AND2)} [$master getName]]} continue
    if {[dict exists $port_starts [$inst getName]]} {
      puts "by its port: [$inst getName]"
      continue
    }
    lappend names [$inst getName]
  }
  return [lsort $names]
}

# registers on clk_rx ahead of every gate, off port paths
set always_on [net_registers [[[$block findInst u_clk.u_rx_or.u_cell] findITerm Y] getNet] $port_starts]

if {[info exists ::env(FLOW_CLOCK_CLUSTER)] && $::env(FLOW_CLOCK_CLUSTER)} {
  # registers clocked ahead of every gate: the always-on registers on clk_rx and the source switch's
  # registers on each source pin. In one cluster beside their source the tree builder gives each
  # group one short delay branch, where scattered they each took a long one that toggles in every
  # cycle (runs/33)
  # names in rows from first_row outwards (step +1 or -1), at most per_row a row, each row centred on
  # x_centre, rows counted from y_centre
  proc cluster_rows {block names first_row step per_row x_centre y_centre row_height} {
    set placed {}
    for {set start 0} {$start < [llength $names]} {incr start $per_row} {
      set row_names [lrange $names $start [expr {$start + $per_row - 1}]]
      set width 0
      foreach name $row_names {
        incr width [[[$block findInst $name] getMaster] getWidth]
      }
      set x [expr {$x_centre - $width / 2}]
      set y [expr {$y_centre + ($first_row + $step * ($start / $per_row)) * $row_height}]
      foreach name $row_names {
        set inst [$block findInst $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        lappend placed $name
      }
    }
    return $placed
  }

  set pll_side [net_registers [[$block findBTerm clk_pll] getNet] $port_starts]
  set cnv_side [net_registers [[$block findBTerm clk_cnv] getNet] $port_starts]
  if {![llength $always_on] || ![llength $pll_side] || ![llength $cnv_side]} {
    utl::error FLW 943 "no registers on clk_rx, clk_pll or clk_cnv ahead of the gates"
  }
  set clustered {}
  lappend clustered {*}[cluster_rows $block $always_on 5 1 8 $center_x $center_y $row_height]
  lappend clustered {*}[cluster_rows $block $pll_side -5 -1 7 [expr {$center_x - 6 * $dbu}] $center_y $row_height]
  lappend clustered {*}[cluster_rows $block $cnv_side -5 -1 7 [expr {$center_x + 6 * $dbu}] $center_y $row_height]
  # the buffer banks' SRAM gates too: their clock pins then sit on the free clock's short wires, and
  # the long wire to each SRAM lies below its gate, where it toggles only while the bank is clocked
  # (runs/33). The hook after the tree puts a driver and any delay between gate and SRAM.
  lappend clustered {*}[cluster_rows $block $bank_gates -7 -1 8 $center_x $center_y $row_height]
  set ::cluster_sram_gates $bank_gates
  foreach name $clustered {
    lappend root_places $name 0 0
  }
  # the switch's registers off a port path come off the tree as well and are hung on their source
  # gate's own clock net once it is built: they time only against each other and their gate's enable,
  # and balanced to the registers they took a chain of ten buffers on each pin (runs/33)
  set ::switch_registers {}
  foreach {port names} [list clk_pll $pll_side clk_cnv $cnv_side] {
    foreach name $names {
      set clock_pin [[$block findInst $name] findITerm CLK]
      lappend ::switch_registers [list $name $port]
      $clock_pin disconnect
    }
  }

  puts "registers beside the root: [llength $always_on] always-on, [llength $pll_side] on clk_pll,\
    [llength $cnv_side] on clk_cnv; SRAM gates beside the root: [llength $bank_gates]"
}

# the always-on registers off port paths come off the tree, and after it they share one leaf buffer,
# hung where its arrival meets the registers' mean (always_on_clocks.tcl). Left on the tree, each
# few of them took a delay chain of their own up to the mean, 36 buffers that toggle in every cycle
# (runs/36)
set ::always_on_registers $always_on
foreach name $always_on {
  [[$block findInst $name] findITerm CLK] disconnect
}
puts "always-on registers off the tree: [llength $always_on]"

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
