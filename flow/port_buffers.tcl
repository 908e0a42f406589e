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

# A buffer for every input port that meets logic directly
# $block: the design's block; $clocks: clock ports, which the tree drives.
# The flow's port buffering passed rst_n by, and a slew repair on global
# routes used to put a buffer there; sign-off fails a port that meets logic
# with nothing between. The new buffer copies the flow's input buffers, and
# the port keeps its net, whose name the netlist gives the port.
proc buffer_bare_inputs {block clocks} {
  set input_buffers {}
  set bare {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[lsearch -exact $clocks [$bterm getName]] >= 0} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set buffered [llength $loads]
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        dict incr input_buffers [$master getName]
      } else {
        set buffered 0
      }
    }
    if {!$buffered && [llength $loads]} {
      lappend bare $bterm
    }
  }
  if {![dict size $input_buffers]} {
    error "port buffers: no input port has a buffer to copy"
  }
  set input_buffer [lindex [lsort -stride 2 -index 1 -integer -decreasing $input_buffers] 0]
  foreach bterm $bare {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $input_buffer] port_buffer_$name]
    set load_net [odb::dbNet_create $block ${name}_buffered]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $load_net
      }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $load_net
      }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "port buffers: [$bterm getName] met logic directly, now behind a $input_buffer"
  }
  puts "port buffers: [llength $bare] input ports buffered"
}
