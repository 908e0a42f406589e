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

  # The timer sees extracted wires only once they are read back as SPEF.
  # Views written straight after the extraction carried pin loads alone and
  # read every arc out of the slice about 50 ps short.
  extract_parasitics -ext_model_file $::env(ABSTRACT_RCX)
  set spef $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  # Drivers left without wires may only be outputs that nothing reads
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "abstract: report_parasitic_annotation gave no count of unannotated drivers"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "abstract: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
    if {[llength $loads] || [llength $ports]} {
      lappend loaded $name
    }
  }
  puts "abstract: $count unannotated drivers, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    error "abstract: drivers with loads but no extracted wires: [lrange $loaded 0 9]"
  }
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(ABSTRACT_RC)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

set view $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER).lib
write_timing_model -library_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER) $view

# Minimum period of each clock pin
# The model takes it from the worst internal path with no clock reconvergence
# pessimism removed, about 40 ps above the block's own figure at SS on the
# routed slice. The block's timer figure, with that credit and the clock
# uncertainty, replaces it.
sta::with_output_to_variable periods {report_clock_min_period}
set file [open $view]
set text [read $file]
close $file
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp "$name period_min = (\\S+)" $periods -> period]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set pin [get_full_name $source]
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set check [string first "timing_type : minimum_period;" $text $start]
    if {$check < 0 || $check > $end} {
      continue
    }
    foreach edge {rise_constraint fall_constraint} {
      set at [string first $edge $text $check]
      regexp -start $at -indices {values\("([^"]*)"\)} $text -> old
      puts "abstract: minimum period of $pin, $edge: [string range $text {*}$old] -> $period"
      set text [string replace $text {*}$old $period]
    }
  }
}
set file [open $view w]
puts -nonewline $file $text
close $file
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME).lef
}
