# Clock arrival at every clock pin of one level, or of both flat, at one mode and corner

set out $::env(CLOCK_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc figure {args} {
  puts $::summary [join $args " "]
  flush $::summary
}
figure view $::env(CLOCK_VIEW)
figure mode $::env(CLOCK_MODE)
figure corner $::env(CLOCK_CORNER)
set_thread_count $::env(CLOCK_THREADS)

# Libraries of one corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[sta::unit_scale time] != 1e-12} {
  error "the first Liberty file does not count time in ps"
}

# Netlists
# As in the flat timing, no LEF is read and a module that no netlist holds
# stops the link.
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(CLOCK_TOP)]} {
  figure link failed
  close $summary
  exit 1
}
figure link ok

# Hardened blocks: module instances in the flat view, cells of their timing
# views in the top's
if {$::env(CLOCK_VIEW) eq "flat"} {
  set blocks [get_cells -quiet -hierarchical -filter "is_hierarchical == 1" *]
} else {
  set blocks {}
  foreach cell $::env(CLOCK_BLOCK_CELLS) {
    lappend blocks {*}[get_cells -quiet -filter "ref_name == $cell" *]
  }
}
set block_names [lsort -dictionary [lmap block $blocks {get_full_name $block}]]
figure blocks {*}[expr {[llength $block_names] ? $block_names : "none"}]

# Parasitics of the level and of each block instance
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  figure spef read
} else {
  figure spef missing
}
set given {}
foreach {instance spef} $::env(CLOCK_BLOCK_SPEFS) {
  read_spef -path $instance $spef
  lappend given $instance
}
if {$::env(CLOCK_VIEW) eq "flat"} {
  set without {}
  foreach name $block_names {
    if {$name ni $given} {
      lappend without $name
    }
  }
  figure blocks_without_spef {*}[expr {[llength $without] ? $without : "none"}]
}

# Constraints against the built tree, in the mode asked for
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(CLOCK_MODE)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  figure clock [get_name $clock] [format %.1f [get_property $clock period]] {*}$sources
}

# Annotation
# A driver whose net has no other pin (an open or unused output) has no wire
# in the SPEF and is counted apart, as in the flat timing.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lists {unannotated {} partial {} unloaded {}}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set kind $section
  if {$section eq "unannotated" && [llength $driver] == 1} {
    # An open pin's net reads as NULL.
    set net [get_nets -quiet -of_objects $driver]
    set pins 0
    if {[llength $net] && $net ne "NULL"} {
      set pins [llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]]
    }
    if {$pins <= 1} {
      set kind unloaded
    }
  }
  dict lappend lists $kind $name
}
set file [open $out/unannotated.txt w]
dict for {kind names} $lists {
  puts $file "$kind [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
figure unannotated_drivers [llength [dict get $lists unannotated]]
figure partially_annotated_drivers [llength [dict get $lists partial]]
figure unloaded_drivers [llength [dict get $lists unloaded]]

# Arrival of one clock's rising source edge at a pin, early and late, in ps
# The pin sees a fall where the tree inverts. An edge that does not arrive
# reads as "---", which the driver refuses.
proc arrival {pin clock inverted} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern "\\([regsub -all {\W} $clock {\\&}] \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {--- ---}
  }
  if {$inverted} {
    return [list $fall_early $fall_late]
  }
  return [list $rise_early $rise_late]
}

proc slews {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  list [format %.3f [get_property $pin slew_min_$edge]] [format %.3f [get_property $pin slew_max_$edge]]
}

# Tree walk
# From each clock's source, one net at a time along the timing graph's wire
# edges, which run to the leaf pins across the hierarchy. A buffer, inverter
# or clock gate on the way is a tree cell and the walk goes on from its
# output, any other pin is a sink. Level counts the tree cells between source
# and sink.
proc wire_loads {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

set tree [open $out/tree.tsv w]
set sinks [open $out/sinks.tsv w]
set reached {}
set others 0
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list $source port 0 0 0]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry from parent level inverted gates
    foreach load [wire_loads $from] {
      set load_name [get_full_name $load]
      if {[get_property $load is_port]} {
        puts $sinks [join [list $load_name $name port $parent $level $gates {*}[arrival $load $name $inverted] \
          {*}[slews $load $inverted]] \t]
        incr others
        continue
      }
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      set buffer [get_property $cell is_buffer]
      set inverter [get_property $cell is_inverter]
      set gate [get_property $cell is_clock_gate]
      if {$buffer || $inverter || $gate} {
        if {[dict exists $reached $cell_name]} continue
        dict set reached $cell_name 1
        set kind [expr {$gate ? "gate" : ($inverter ? "inverter" : "buffer")}]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} {
          error "tree cell $cell_name has [llength $output] outputs"
        }
        set flips [expr {$inverted ^ $inverter}]
        puts $tree [join [list $cell_name [get_property $cell ref_name] $kind $parent [expr {$level + 1}] \
          [get_full_name $load] {*}[arrival $load $name $inverted] {*}[arrival $output $name $flips]] \t]
        lappend queue [list $output $cell_name [expr {$level + 1}] $flips [expr {$gates + $gate}]]
        continue
      }
      if {[get_property $cell ref_name] in $::env(CLOCK_BLOCK_CELLS)} {
        set kind block
      } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macro
      } elseif {[dict exists $latches $load_name]} {
        set kind latch
      } elseif {[get_property $load is_register_clock]} {
        set kind register
      } else {
        set kind other
        incr others
      }
      dict set reached $load_name 1
      puts $sinks [join [list $load_name $name $kind $parent $level $gates {*}[arrival $load $name $inverted] \
        {*}[slews $load $inverted]] \t]
    }
  }
}
close $tree
close $sinks
figure other_clock_loads $others

# Register clock pins that no walk reached
set missing {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $reached $name]} {
    lappend missing $name
  }
}
set file [open $out/unreached.txt w]
foreach name $missing {
  puts $file $name
}
close $file
figure unreached_clock_pins [llength $missing]

# Registers behind each port
# Outside is the other level: the top's side of a block pin. The walks
# follow every delay arc, so that the scan ports are traced in func, where
# scan_en is held. A data pin stands for its register's clock pin.
proc register_of {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  if {[get_property $pin is_register_clock]} {
    return [get_full_name $pin]
  }
  set clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  if {[llength $clocks] == 1} {
    return [get_full_name $clocks]
  }
  return "pin:[get_full_name $pin]"
}

proc behind {pin way} {
  if {$way eq "fanin"} {
    set found [get_fanin -to $pin -startpoints_only -trace_arcs all]
  } else {
    set found [get_fanout -from $pin -endpoints_only -trace_arcs all]
  }
  set names {}
  foreach other $found {
    if {$other ne $pin} {
      lappend names [register_of $other]
    }
  }
  lsort -unique $names
}

set ports [open $out/ports.tsv w]
if {$::env(CLOCK_VIEW) eq "slice"} {
  set owners [list $::env(CLOCK_TOP) [get_ports *]]
} else {
  set owners {}
  foreach block $blocks {
    lappend owners [get_full_name $block] [get_pins -of_objects $block]
  }
}
foreach {owner pins} $owners {
  foreach pin $pins {
    set name [get_full_name $pin]
    regsub {^.*/} $name {} port
    regsub {\[\d+\]$} $port {} base
    if {$base in $::env(CLOCK_SKIP_PORTS)} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      error "port $name is $direction"
    }
    # A block input is fed from outside and feeds its inside, and the reverse
    # for an output; the level's own ports see the inside only.
    set ways [expr {$direction eq "input" ? {fanin fanout} : {fanout fanin}}]
    if {$::env(CLOCK_VIEW) eq "slice"} {
      lset ways 0 {}
    }
    foreach side {outside inside} way $ways {
      if {$way eq ""} continue
      set items [behind $pin $way]
      if {![llength $items]} {
        set items -
      }
      foreach item $items {
        puts $ports [join [list $owner $port $direction $side $item] \t]
      }
    }
  }
}
close $ports

figure complete
close $summary
