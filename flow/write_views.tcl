# timing model of one mode at one corner, or the LEF abstract, of the final database
read_db $::env(VIEW_DB)

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

if {$::env(VIEW_KIND) eq "sdc"} {
  write_sdc $::env(VIEW_OUT)
} else {
  write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_OUT)
}
