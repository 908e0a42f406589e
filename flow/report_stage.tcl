# Timing, tree and size of a saved level after its clock tree, at SS and FF

set_thread_count $::env(STAGE_THREADS)
define_corners slow fast
foreach lib $::env(STAGE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(STAGE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)

# Port budgets against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(STAGE_RC)

# Wires: placement or global routes estimated, detailed routes extracted
set out $::env(STAGE_DIR)
file mkdir $out
switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(STAGE_RCX)
    write_spef $out/extracted.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $out/extracted.spef
    }
  }
}

# Paths
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end -digits 1 \
  > $out/setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_checks -path_delay min -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt

# Clock tree
set tree {}
foreach corner {slow fast} {
  with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
  append tree "latency at $corner\n$text\n"
  foreach kind {setup hold} {
    with_output_to_variable text {report_clock_skew -$kind -corner $corner -digits 1}
    append tree "$kind skew at $corner\n$text\n"
  }
}
set file [open $out/clock_tree.txt w]
puts $file $tree
close $file

# Slack in ps at one corner
proc slack {kind corner} {
  format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}
proc negative_total {kind corner} {
  format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $kind]}]
}

# Register clock arrivals, midway between early and late, as the port budgets
# count them; memories and the clock gates apart
set arrivals [::clock_arrival::sinks core_clk]
set memory_pins [get_pins -quiet {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
# Clock pins of hardened blocks (STAGE_BLOCK_CLOCKS, at the top)
set block_pins {}
if {[info exists ::env(STAGE_BLOCK_CLOCKS)]} {
  set block_pins [get_pins $::env(STAGE_BLOCK_CLOCKS)]
}

# Cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set kinds {scan_flops 0 clock_gates 0 clock_buffers 0 hold_buffers 0 taps 0 fillers 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr kinds fillers
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr kinds taps
    continue
  }
  incr cells
  if {[string match SDF* $name]} {
    dict incr kinds scan_flops
  } elseif {[string match ICG* $name]} {
    dict incr kinds clock_gates
  } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr kinds clock_buffers
  } elseif {[string match hold* [$inst getName]]} {
    dict incr kinds hold_buffers
  }
}

# Figures of the router's logs
set overflow ""
set violations ""
if {[info exists ::env(STAGE_LOGS)]} {
  foreach log $::env(STAGE_LOGS) {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp $::env(STAGE_OVERFLOW_PATTERN) $line -> text]} {
        set overflow $text
      }
      if {[regexp {[Nn]umber of violations\s*=\s*([0-9]+)} $line -> value]} {
        set violations $value
      }
    }
    close $file
  }
}

set summary [open $out/summary.txt w]
puts $summary "setup_wns_slow_ps [slack max slow]"
puts $summary "setup_tns_slow_ps [negative_total max slow]"
puts $summary "setup_wns_fast_ps [slack max fast]"
puts $summary "hold_wns_fast_ps [slack min fast]"
puts $summary "hold_wns_slow_ps [slack min slow]"
set memory_names [lmap pin [concat $memory_pins $block_pins] {get_full_name $pin}]
foreach corner {slow fast} {
  set registers {}
  dict for {pin time} [dict get $arrivals $corner] {
    if {[get_full_name $pin] ni $memory_names} {
      dict set registers $pin $time
    }
  }
  set values [dict values $registers]
  set mean [::clock_arrival::mean $registers]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  puts $summary [format "register_clock_%s_ps %.1f to %.1f, mean %.1f" $corner $first $last $mean]
  puts $summary [format "register_skew_%s_ps %.1f" $corner [expr {$last - $first}]]
  set memory_times {}
  foreach pin $memory_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend memory_times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $memory_times]} {
    puts $summary [format "memory_clock_%s_ps %.1f to %.1f" $corner \
      [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times]]
  }
  set block_times {}
  foreach pin $block_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend block_times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $block_pins]} {
    if {[llength $block_times] != [llength $block_pins]} {
      error "report: [llength $block_pins] block clock pins, [llength $block_times] arrivals read"
    }
    puts $summary [format "block_clock_pin_%s_ps %.1f to %.1f" $corner \
      [tcl::mathfunc::min {*}$block_times] [tcl::mathfunc::max {*}$block_times]]
  }
}
# Worst slack at each block's data pins, into them and out of them
set blocks {}
foreach pin $block_pins {
  lappend blocks [get_full_name [get_cells -of_objects $pin]]
}
foreach name [lsort -dictionary $blocks] {
  set figures {}
  foreach {kind corner} {max slow min fast} {
    foreach direction {in out} {
      set pins [get_pins -quiet $name/* -filter "direction == ${direction}put"]
      if {$direction eq "in"} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -to $pins]
      } else {
        set paths [find_timing_paths -path_delay $kind -corner $corner -through $pins]
      }
      set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      lappend figures "[expr {$kind eq "max" ? "setup" : "hold"}]_$direction $worst"
    }
  }
  puts $summary "block_ports $name [join $figures {, }]"
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
dict for {kind count} $kinds {
  puts $summary "$kind $count"
}
if {$overflow ne ""} {
  puts $summary "global_route_overflow $overflow"
}
if {$violations ne ""} {
  puts $summary "router_violations $violations"
}
close $summary
set summary [open $out/summary.txt]
puts [read $summary]
close $summary
