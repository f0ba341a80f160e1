# Standard-cell power of a netlist before layout (no parasitics, ideal clocks) from one simulated
# run's activity, at one corner, for comparing two netlists of the same design. Inputs come from
# the environment: POWER_LIBS, POWER_NETLIST, POWER_SDC, POWER_SAIF, POWER_SCOPE and
# POWER_REPORT, as in report_power.tcl, which reads the routed layout's parasitics as well.

foreach name {POWER_LIBS POWER_NETLIST POWER_SDC POWER_SAIF POWER_SCOPE POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach path [list $::env(POWER_NETLIST) $::env(POWER_SDC) $::env(POWER_SAIF) {*}$::env(POWER_LIBS)] {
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
read_sdc $::env(POWER_SDC)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out [open $::env(POWER_REPORT) w]
puts $out "saif $::env(POWER_SAIF)"
close $out
report_activity_annotation >> $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)
report_power -instances [get_cells *] -digits 6 > $::env(POWER_REPORT).instances
puts "power report written to $::env(POWER_REPORT)"
exit 0
