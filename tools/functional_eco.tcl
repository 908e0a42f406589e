# Functional ECO of the routed top: the netlist edit of ECO_EDIT, then the
# router's own placement and routing of what the edit changed, fillers laid
# anew in the gaps, and the timing on extracted wires before and after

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
set rcx $::env(ECO_RCX)

# Fillers of the route stage, laid again after the edit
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

extract_parasitics -for_timing -ext_model_file $rcx
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells as they stand, to count what the edit moves. Placed cells are held
# fixed while the new ones are placed, so that only fillers make room.
set places {}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
}

follow_edits
source $::env(ECO_EDIT)
global_connect
set result [follow_edits -detailed -extract_args "-ext_model_file $rcx"]
puts "eco: follow_edits $result"
global_route -end_incremental
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

filler_placement [dict keys $fillers]
check_placement
set opens [check_wiring]
puts "eco: wiring faults $opens"
if {$opens != 0} {
  error "eco: $opens wiring faults after the edit"
}

set moved 0
set out [open $::env(ECO_REPORT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      puts $out "moved $name $location $orient -> [$inst getLocation] [$inst getOrient]"
    }
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $out "added $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
foreach name [dict keys $places] {
  if {[$block findInst $name] eq "NULL"} {
    puts $out "removed $name"
  }
}
foreach line $::eco_rewired {
  puts $out "rewired $line"
}
foreach line $::eco_scan {
  puts $out "scan $line"
}
close $out
puts "eco: $moved cells moved"

extract_parasitics -for_timing -ext_model_file $rcx
puts "eco: after"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_OUTPUT)
