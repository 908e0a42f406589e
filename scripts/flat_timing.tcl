# Flat timing of the top and its hardened blocks at one mode and corner

set out $::env(FLAT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc figure {args} {
  puts $::summary [join $args " "]
  flush $::summary
}
figure mode $::env(FLAT_MODE)
figure corner $::env(FLAT_CORNER)
set_thread_count $::env(FLAT_THREADS)

# Libraries of one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {[sta::unit_scale time] != 1e-12} {
  error "the first Liberty file does not count time in ps"
}

# Netlists of both levels
# No LEF is read, so the design is linked from Liberty and the netlists
# alone, with its module hierarchy kept for read_spef -path. A module that no
# netlist holds must stop the link rather than become an empty box.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  figure link failed
  close $summary
  exit 1
}
figure link ok

# Parasitics of the top and of each block instance
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  figure top_spef read
} else {
  figure top_spef missing
}
set given {}
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $spef
  lappend given $instance
}
set blocks [get_cells -quiet -hierarchical -filter "is_hierarchical == 1" *]
set without {}
foreach block $blocks {
  set name [get_full_name $block]
  if {$name ni $given} {
    lappend without $name
  }
}
figure blocks [llength $blocks]
figure block_spefs [llength $given]
figure blocks_without_spef {*}[expr {[llength $without] ? $without : "none"}]

# Constraints against the built tree, in the mode asked for
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  figure clock_period_ps [get_name $clock] [format %.1f [get_property $clock period]]
  figure clock_mean_arrival_ps [get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]
}

# The memories have a typical view only. The top's SDC does not see them,
# so they get here the doubled derate that the block's SDC gives them.
if {[info exists ::env(FLAT_TYPICAL_CELLS)]} {
  foreach cell $::env(FLAT_TYPICAL_CELLS) {
    set lib_cells [get_lib_cells */$cell]
    set_timing_derate -early 0.90 -cell_delay $lib_cells
    set_timing_derate -late 1.10 -cell_delay $lib_cells
    set_timing_derate -early 1.10 -cell_check $lib_cells
    set_timing_derate -late 1.10 -cell_check $lib_cells
  }
}

# Annotation
# A driver that is left open, or whose net has no load and no port (unused
# adder and memory outputs), has no wire in the SPEF and is counted apart.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set unloaded {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[string trim $line] ne "" && $section ne ""} {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 1 && $section eq "unannotated"} {
      set net [get_nets -quiet -of_objects $driver]
      set pins 0
      if {[llength $net]} {
        set pins [llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]]
      }
      if {$pins <= 1} {
        lappend unloaded $name
        continue
      }
    }
    lappend $section $name
  }
}
set file [open $out/unannotated.txt w]
foreach section {unannotated partial unloaded} {
  puts $file "$section [llength [set $section]]"
  foreach pin [set $section] {
    puts $file "  $pin"
  }
}
close $file
figure unannotated_drivers [llength $unannotated]
figure partially_annotated_drivers [llength $partial]
figure unloaded_drivers [llength $unloaded]

# Worst paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end -digits 1 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_checks -path_delay min -group_path_count 500 -sort_by_slack -format end -digits 1 > $out/hold_ends.txt

# Slack of the whole design
proc ps {value} {
  if {abs($value) > 1e20} {
    return none
  }
  format %.1f $value
}
foreach {check side} {setup max hold min} {
  figure ${check}_wns_ps [ps [sta::worst_slack -$side]]
  figure ${check}_tns_ps [ps [sta::total_negative_slack -$side]]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $side]
}

# Slack by where a path runs
# Every block port is registered on both sides, so a path either passes a
# block's pins or starts and ends inside one level.
proc worst {side args} {
  set slack 1e30
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  ps $slack
}
set boundary [get_pins -quiet -of_objects $blocks]
set top_cells [get_cells -quiet -filter "is_hierarchical == 0" *]
set top_from [concat $top_cells [all_inputs]]
set top_to [concat $top_cells [all_outputs]]
foreach {check side} {setup max hold min} {
  if {[llength $boundary]} {
    figure ${check}_wns_crossing_ps [worst $side -through $boundary]
    report_checks -path_delay $side -through $boundary -group_path_count 20 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/crossing_${check}_paths.txt
  }
  figure ${check}_wns_inside_ps top [worst $side -from $top_from -to $top_to]
  foreach block $blocks {
    set cells [get_cells [get_full_name $block]/*]
    figure ${check}_wns_inside_ps [get_full_name $block] [worst $side -from $cells -to $cells]
  }
}

# Worst path through each port of each block, for the hand-off's budget table
# Bits of a bus count as one port. The file is a report only and judges nothing.
set interfaces [open $out/interfaces.txt w]
foreach block $blocks {
  set name [get_full_name $block]
  set ports [dict create]
  foreach pin [get_pins -of_objects $block] {
    set port [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $name/] end] ""]
    dict lappend ports $port $pin
  }
  foreach port [lsort [dict keys $ports]] {
    set pins [dict get $ports $port]
    set direction [get_property [lindex $pins 0] direction]
    foreach {check side} {setup max hold min} {
      set slack 1e30
      set from -
      set to -
      foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack] {
        if {[get_property $path slack] < $slack} {
          set slack [get_property $path slack]
          set from [get_full_name [get_property $path startpoint]]
          set to [get_full_name [get_property $path endpoint]]
        }
      }
      puts $interfaces "$check $name $port $direction [ps $slack] $from $to"
    }
  }
}
close $interfaces

figure complete
close $summary
