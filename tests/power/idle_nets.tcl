# Connections, routed wire length and clock arrival of every net of the final
# layout, for the idle activity tables. Inputs come from the environment:
#   ACTIVITY_LIBS  Liberty files of the corner
#   ACTIVITY_DB    routed database
#   ACTIVITY_SPEF  extracted parasitics
#   ACTIVITY_SDC   constraints of the mode
#   ACTIVITY_OUT   folder for pins.tsv, nets.tsv and arrivals.tsv

foreach name {ACTIVITY_LIBS ACTIVITY_DB ACTIVITY_SPEF ACTIVITY_SDC ACTIVITY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach path [list $::env(ACTIVITY_DB) $::env(ACTIVITY_SPEF) $::env(ACTIVITY_SDC) {*}$::env(ACTIVITY_LIBS)] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "ERROR: missing or empty input $path"
    exit 1
  }
}

foreach lib $::env(ACTIVITY_LIBS) {
  read_liberty $lib
}
read_db $::env(ACTIVITY_DB)
# port delays count from the mean register arrival only once the tree is in
set ::clock_tree_built 1
read_sdc $::env(ACTIVITY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ACTIVITY_SPEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out $::env(ACTIVITY_OUT)
file mkdir $out

# pins of every instance and port
set pins [open $out/pins.tsv.part w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $pins "$name\t$master\t[[$iterm getMTerm] getName]\t$direction\t[$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "in" : "out"}]
  puts $pins "[$bterm getName]\tport\tPAD\t$direction\t[[$bterm getNet] getName]"
}
close $pins

# routed length of every net
set nets [open $out/nets.tsv.part w]
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $micron}]
  puts $nets "[$net getName]\t[format %.2f $length]"
}
close $nets

# clock arrival and setup slack at the pins of the clock cells and of their loads
proc sta_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}
set clock_driver {^(clkbuf_|sram_clock_delay|u_clk\.)}
set arrivals [open $out/arrivals.tsv.part w]
set seen [dict create]
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || [lsearch {clk_pll clk_cnv scan_clk} [$port getName]] < 0} continue
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $clock_driver [$inst getName]] && ![string match ICG* $master]} continue
  }
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set pin [sta_pin $name]
    if {$pin eq ""} {
      puts "ERROR: no timing pin $name"
      exit 1
    }
    set rise [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    puts $arrivals "$name\t$rise\t$slew\t[get_property $pin slack_max]"
  }
}

# setup slack of every gate's enable
foreach pin [get_pins -hierarchical */ENA] {
  puts $arrivals "[get_full_name $pin]\t[get_property $pin arrival_max_rise]\t0\t[get_property $pin slack_max]"
}
close $arrivals

foreach file {pins nets arrivals} {
  file rename -force $out/$file.tsv.part $out/$file.tsv
}
puts "idle nets written to $out"
exit 0
