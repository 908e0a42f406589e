# Scan chains reordered by clock leaf after the tree is built
#
# The stitch after global placement orders each chain by location alone, so
# consecutive flops often hang on different leaves of the tree, and the
# skew between leaves then takes hold buffers on the scan input. Here each
# run of flops of one clock between two fixed points of a chain (a port, a
# block's pin, a lockup latch, a flop of another clock) keeps its members
# and its first and last flops; the flops between are grouped by the net on
# their clock pin, the groups ordered by where the old chain ran through
# them, and each group's flops kept in their old order. Buffers that only
# the old scan connections used are removed.
#
# Settings: RESTITCH_MIN_RUN (shortest run that is reordered, default 4).

set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc restitch_is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc restitch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# The clock port behind a flop's clock pin, through the tree and clock gates
proc restitch_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# The element behind a flop's scan input, through plain buffers: the flop
# that launches into it, or "" for any other source. Buffers passed are
# collected in ::restitch_passed.
proc restitch_source {inst} {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan restitch: [$inst getName] has no scan input"
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[restitch_is_buffer $cell] && ![$cell isBlock]} {
      lappend ::restitch_passed $cell
      set net [[$cell findITerm A] getNet]
      continue
    }
    if {[restitch_is_flop $cell] && [[$driver getMTerm] getName] eq "QN"} {
      return $cell
    }
    return ""
  }
  error "scan restitch: no source found behind [$inst getName]"
}

proc restitch_leaves {run} {
  set count 0
  for {set i 1} {$i < [llength $run]} {incr i} {
    if {[[[lindex $run $i] findITerm CLK] getNet] ne [[[lindex $run [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

set min_run 4
if {[info exists ::env(RESTITCH_MIN_RUN)]} {
  set min_run $::env(RESTITCH_MIN_RUN)
}

# Links between flops of one clock
set ::restitch_passed {}
set flops {}
set next [dict create]
set has_source [dict create]
foreach inst [$block getInsts] {
  if {![restitch_is_flop $inst] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lappend flops $inst
  set source [restitch_source $inst]
  if {$source ne "" && [restitch_clock_root $source] eq [restitch_clock_root $inst]} {
    if {[dict exists $next $source]} {
      error "scan restitch: [$source getName] feeds two scan inputs"
    }
    dict set next $source $inst
    dict set has_source $inst 1
  }
}

# Runs, each from a flop with no linked source
set runs {}
set seen 0
foreach inst $flops {
  if {[dict exists $has_source $inst]} {
    continue
  }
  set run [list $inst]
  while {[dict exists $next [lindex $run end]]} {
    lappend run [dict get $next [lindex $run end]]
    if {[llength $run] > [llength $flops]} {
      error "scan restitch: a chain closes on itself at [$inst getName]"
    }
  }
  incr seen [llength $run]
  lappend runs $run
}
if {$seen != [llength $flops]} {
  error "scan restitch: [llength $flops] scan flops, [expr {[llength $flops] - $seen}] of them on no run"
}

# Reorder each run's inner flops by leaf
set before 0
set after 0
set moved 0
foreach run $runs {
  incr before [restitch_leaves $run]
  if {[llength $run] < $min_run} {
    incr after [restitch_leaves $run]
    continue
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  set groups [dict create]
  set index 0
  foreach inst [lrange $run 1 end-1] {
    incr index
    dict lappend groups [[$inst findITerm CLK] getNet] [list $index $inst]
  }
  set first_leaf [[$first findITerm CLK] getNet]
  set last_leaf [[$last findITerm CLK] getNet]
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    set rank [expr {double($sum) / [llength $members]}]
    if {$leaf eq $first_leaf} {
      set rank -1.0
    } elseif {$leaf eq $last_leaf} {
      set rank [expr {$index + 1.0}]
    }
    lappend ranked [list $rank $leaf]
  }
  set order [list $first]
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [lsort -integer -index 0 [dict get $groups [lindex $entry 1]]] {
      lappend order [lindex $member 1]
    }
  }
  lappend order $last
  if {[llength $order] != [llength $run]} {
    error "scan restitch: a run of [llength $run] flops reordered into [llength $order]"
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    set qn [[lindex $order [expr {$i - 1}]] findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      error "scan restitch: [[lindex $order [expr {$i - 1}]] getName] has no output net"
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
      incr moved
    }
  }
  incr after [restitch_leaves $order]
}

# Buffers left without loads
set removed 0
set pending [lsort -unique $::restitch_passed]
while {[llength $pending]} {
  set again {}
  foreach cell $pending {
    set out ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "NULL" || $out eq ""} {
      continue
    }
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$out getBTerms]]
    if {$loads} {
      continue
    }
    set in [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    incr removed
    if {$in ne "NULL"} {
      set driver [restitch_driver $in]
      if {$driver ne "" && [restitch_is_buffer [$driver getInst]]} {
        lappend again [$driver getInst]
      }
    }
  }
  set pending [lsort -unique $again]
}

puts "scan restitch: [llength $flops] flops in [llength $runs] runs; links across clock leaves $before before, $after after; $moved scan inputs moved, $removed buffers removed"
if {$after > $before} {
  error "scan restitch: more links across leaves after the reorder ($after) than before ($before)"
}
