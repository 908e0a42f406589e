# Before the clock tree: gates at the clock entry, clock wires, memory clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates beside the clock pin
# gates.tcl put them there at the floorplan; a gate that has moved since would
# lengthen the tree's trunk for every register behind it, so stop here.
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach name {u_lane_gate u_bank_gate} {
  if {![llength [get_cells -quiet -hierarchical $name.*]]} {
    error "clock tree: no clock gate $name"
  }
}
foreach gate $gates {
  set inst [$block findInst [get_full_name $gate]]
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
    + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
  puts [format "clock tree: %s stands %.1f um from the clock pin" [$inst getName] $distance]
  if {$distance > 10.0} {
    error "clock tree: [$inst getName] is not beside the clock pin"
  }
}

# Clock wires on M5, and a slew aim for the tree
# Sign-off allows 60 ps at the clock pins at TT; aiming there at SS leaves room.
set_wire_rc -clock -layer M5
set_max_transition 60 -clock_path [all_clocks]

# Tree cells of the first flavour
# Left to choose, the tree builder took the RVT buffers, which made every
# level slower. The memories' leaf buffers come from this list too.
set ::tree_cells {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set_cts_config -buf_list $::tree_cells

# A buffer of its own for every output port
# The scan stitch hangs scan_out on the last flop's QN, which also feeds
# logic; where no buffer stands between, the port would load that net and
# sign-off fails it. The new buffers copy the flow's own port buffers.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set loads [llength [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]]
  if {$loads == 0} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict incr port_buffers [[[$iterm getInst] getMaster] getName]
      }
    }
  }
}
set port_buffer [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_buffers] 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {!$shared} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$name]
  set port_net [odb::dbNet_create $block port_net_$name]
  $bterm connect $port_net
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $port_net
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "clock tree: [$bterm getName] shared its net with logic, now behind a $port_buffer"
}
global_connect

# Memory clock pins off the net until the tree is built
# The tree builder would give the memories a macro tree of their own, clocked
# well before the registers. after_tree.tcl hangs them on the register tree.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::memory_clocks] memory clock pins held back"
