# After the clock tree: memories on the register tree, scan chains by leaf,
# port budgets, repair

set block [ord::get_db_block]

# Nets of the tree below a root that drive register clock pins
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      incr registers
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Memories on the register tree
# Each memory gets a leaf buffer of its own beside the tree's leaf nearest to
# its clock pins, fed from the same net. One pin carries 25 fF, as much as a
# cluster of about 40 registers, so hanging it on a leaf would make that leaf
# late. The buffer is the strongest of the tree's cells, since a register
# file's two pins load it with 50 fF on a short wire.
set dbu [$block getDbUnitsPerMicron]
set memories {}
foreach entry $::memory_clocks {
  lassign $entry inst_name pin_name root_name
  dict lappend memories $inst_name [list $pin_name $root_name]
}
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name root_name
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [leaf_nets [$block findNet $root_name]] {
    set driver [driver_of $leaf]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "after tree: no register tree below $root_name for $inst_name"
  }
  set strongest [[ord::get_db] findMaster [lindex $::tree_cells end]]
  set leaf_buffer [driver_of $best]
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  set name "clkbuf_memory_[string map {. _} $inst_name]"
  set buffer [odb::dbInst_create $block $strongest $name]
  set net [odb::dbNet_create $block "clknet_memory_[string map {. _} $inst_name]"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  puts [format "after tree: %s clocked by a %s beside %s (%.1f um)" $inst_name \
    [$strongest getName] [$leaf_buffer getName] [expr {$nearest / double($dbu)}]]
}
global_connect
detailed_placement

# Scan chains reordered by clock leaf
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl

# Port budgets against the built tree
# The budgets count from a register near the mean arrival (-reference_pin),
# so they follow the tree through the repairs below.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
