# Scan chains stitched by location after global placement
# Each chain runs from a head in SCAN_HEADS (a port, or inst/pin of a block)
# to its port in SCAN_TAILS, over a band of flops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(10.0 * $dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

# The clock port that reaches a flop, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Net behind a port's input buffer, if the flow put one there
proc behind_buffer {net} {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Chain heads
set heads {}
foreach head $::env(SCAN_HEADS) {
  if {[regexp {^(.+)/([^/]+)$} $head -> inst_name pin]} {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [net_of $iterm "${inst_name}_$pin"]
    set place [centre [$iterm getInst]]
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set place [list $x $y]
    }
  } else {
    set bterm [$block findBTerm $head]
    set net [behind_buffer [net_of $bterm $head]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend heads [list [lindex $place 1] [lindex $place 0] $net $head]
}
set tails $::env(SCAN_TAILS)
set order [lsort -integer -index 0 [lsort -integer -index 1 [lmap head $heads tail $tails {
  concat $head [list $tail]
}]]]

# Flops of SCAN_CLOCK, shared out by height so that every chain has about
# the same length; those of other clocks form the tail of the chain that
# ends at SCAN_OTHER_TAIL, which changes clock only there.
set flops {}
set others {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_port $inst] eq $::env(SCAN_CLOCK)} {
    lappend flops [concat [centre $inst] [list $inst]]
  } else {
    lappend others [concat [centre $inst] [list $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set others [lsort -integer -index 0 [lsort -integer -index 1 $others]]
set other_tail ""
if {[info exists ::env(SCAN_OTHER_TAIL)]} {
  set other_tail $::env(SCAN_OTHER_TAIL)
}
if {[llength $others] && $other_tail eq ""} {
  error "scan stitch: [llength $others] flops of other clocks and no SCAN_OTHER_TAIL"
}
set count [llength $order]
set total [expr {[llength $flops] + [llength $others]}]
if {[llength $flops] < $count} {
  error "scan stitch: [llength $flops] scan flops for $count chains"
}

set first 0
set index 0
foreach chain $order {
  lassign $chain head_y head_x net head tail
  set share [expr {$total * ($index + 1) / $count - $total * $index / $count}]
  if {$tail eq $other_tail} {
    set share [expr {max(0, $share - [llength $others])}]
  }
  incr index
  if {$index == $count} {
    set share [expr {[llength $flops] - $first}]
  }
  set group [lrange $flops $first [expr {$first + $share - 1}]]
  incr first $share

  set box [[lindex [[$block findBTerm $tail] getBPins] 0] getBBox]
  set tail_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set path {}
  if {abs($tail_y - $head_y) > 5 * $column} {
    # Sweep across the band from the head's side towards the tail
    set bins {}
    foreach flop $group {
      dict lappend bins [expr {abs([lindex $flop 1] - $head_y) / $column}] $flop
    }
    set leftward 0
    foreach key [lsort -integer [dict keys $bins]] {
      set sorted [lsort -integer -index 0 [dict get $bins $key]]
      if {$leftward} {
        set sorted [lreverse $sorted]
      }
      lappend path {*}[lmap flop $sorted {lindex $flop 2}]
      set leftward [expr {!$leftward}]
    }
  } else {
    # Inner band away from the head, outer band back towards it
    set distances [lsort -integer [lmap flop $group {expr {abs([lindex $flop 1] - $head_y)}}]]
    set split [lindex $distances [expr {[llength $distances] / 2}]]
    set inner {}
    set outer {}
    foreach flop $group {
      if {abs([lindex $flop 1] - $head_y) < $split} {
        lappend inner $flop
      } else {
        lappend outer $flop
      }
    }
    foreach band [list $inner $outer] direction {away back} {
      set bins {}
      foreach flop $band {
        dict lappend bins [expr {abs([lindex $flop 0] - $head_x) / $column}] $flop
      }
      set keys [lsort -integer [dict keys $bins]]
      if {$direction eq "back"} {
        set keys [lreverse $keys]
      }
      set upward 1
      foreach key $keys {
        set sorted [lsort -integer -index 1 [dict get $bins $key]]
        if {!$upward} {
          set sorted [lreverse $sorted]
        }
        lappend path {*}[lmap flop $sorted {lindex $flop 2}]
        set upward [expr {!$upward}]
      }
    }
  }

  if {$tail eq $other_tail} {
    lappend path {*}[lmap flop $others {lindex $flop 2}]
  }

  # Wiring: SI from the previous stage's QN
  set previous $net
  foreach inst $path {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [net_of $qn "[$inst getName]_scan"]
  }

  # The tail: the constant that drove the port in the RTL gives way to the chain
  set load [$block findBTerm $tail]
  set driver ""
  while {[$load getNet] ne "NULL"} {
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
  }
  set constant [$load getNet]
  $load disconnect
  $load connect $previous
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: $tail is driven by [$tie getName], not by a constant"
    }
    if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $constant
    }
  }
  puts "scan stitch: chain $head to $tail, [llength $path] flops"
}
