# Timing and size of a saved level at SS, clocks still ideal

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement
set out $::env(REPORT_DIR)
file mkdir $out

# Paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt

# Figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
set kinds {scan_flops 0 flops 0 clock_gates 0 taps 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr kinds taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match SDF* $name]} {
    dict incr kinds scan_flops
  } elseif {[string match DFF* $name]} {
    dict incr kinds flops
  } elseif {[string match ICG* $name]} {
    dict incr kinds clock_gates
  }
}
set summary [open $out/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]"
dict for {kind count} $kinds {
  puts $summary "$kind $count"
}
close $summary
set summary [open $out/summary.txt]
puts [read $summary]
close $summary
