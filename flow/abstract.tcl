# Abstract of a placed or routed block: LEF, and a timing view of one corner
# The constraints are read with SDC_VIEW = 1, without port drivers, which the
# model would otherwise count into every arc.

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Wires and clocks
# A routed block is timed on its extracted wires and its own tree. A placed
# one has no tree yet, so its clock enters the model with no latency.
if {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) eq "routed"} {
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(ABSTRACT_RC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(ABSTRACT_RCX)
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(ABSTRACT_RC)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME).lef
}
