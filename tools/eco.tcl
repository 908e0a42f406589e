# ECO on the routed top with the router's own repair of routed timing:
# setup and hold on extracted wires, the touched nets routed again, then the
# filler cells laid anew

set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Fillers, of the kinds that the route stage laid
set block [ord::get_db_block]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr fillers [$master getName]
  }
}
if {![dict size $fillers]} {
  error "eco: no filler cells in $::env(ECO_INPUT)"
}
remove_fillers

set rcx $::env(ECO_RCX)
extract_parasitics -for_timing -ext_model_file $rcx
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_routed_timing -extract_args "-ext_model_file $rcx" -setup_margin 5 -hold_margin 5

filler_placement [dict keys $fillers]
check_placement
global_connect
extract_parasitics -for_timing -ext_model_file $rcx
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_OUTPUT)
