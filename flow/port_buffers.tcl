# A buffer of its own for every output port whose net also feeds logic.
# $block: the design's block. The buffer is the master that drives most of
# the flow's port-only nets.

proc buffer_shared_outputs {block} {
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set loads 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          dict incr port_buffers [[[$iterm getInst] getMaster] getName]
        }
      }
    }
  }
  if {![dict size $port_buffers]} {
    error "port buffers: no output port has a buffer to copy"
  }
  set port_buffer [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_buffers] 0]
  set added 0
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
    puts "port buffers: [$bterm getName] shared its net with logic, now behind a $port_buffer"
    incr added
  }
  puts "port buffers: $added added"
}
