# Standard-cell power of the final netlist from one simulated run's activity,
# at one corner, in the static timer. Inputs come from the environment:
#   POWER_LIBS     Liberty files of the corner, the SRAM's last
#   POWER_NETLIST  final netlist
#   POWER_SPEF     parasitics extracted from the final layout, or none for a
#                  netlist before layout (ideal clocks, no wires), to compare
#                  two synthesized netlists of the design
#   POWER_SDC      constraints of the mode the run simulates
#   POWER_SAIF     switching activity of the run
#   POWER_SCOPE    the design's instance path in the activity file
#   POWER_REPORT   where the report goes; each instance's power goes
#                  beside it, into POWER_REPORT.instances
# Any error stops the script with a non-zero exit.

foreach name {POWER_LIBS POWER_NETLIST POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPE POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set layout [expr {$::env(POWER_SPEF) ne "none"}]
set inputs [list $::env(POWER_NETLIST) $::env(POWER_SDC) $::env(POWER_SAIF) {*}$::env(POWER_LIBS)]
if {$layout} {
  lappend inputs $::env(POWER_SPEF)
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    puts "ERROR: missing or empty input $path"
    exit 1
  }
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design ncp_rx
if {$layout} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
# a clock that stopped in the run leaves its network to the run's activity
if {[info exists ::env(POWER_STOPPED)]} {
  foreach clock $::env(POWER_STOPPED) {
    delete_clock [get_clocks $clock]
    puts "clock $clock stopped in the run"
  }
}
if {$layout} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out [open $::env(POWER_REPORT) w]
puts $out "saif $::env(POWER_SAIF)"
close $out
report_activity_annotation >> $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)
# each instance, for the tables by unit, by budget row and by threshold
report_power -instances [get_cells *] -digits 6 > $::env(POWER_REPORT).instances
set out [open $::env(POWER_REPORT).masters w]
foreach cell [get_cells *] {
  puts $out "[get_full_name $cell] [get_property $cell ref_name]"
}
close $out
puts "power report written to $::env(POWER_REPORT)"
exit 0
