# Before the clock tree: clock wires, tree cells, port buffers, two roots

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires on M5, and a slew aim for the tree
# Sign-off allows 60 ps at the clock pins at TT; aiming there at SS leaves room.
# The slices' clock pins are sinks with the insertion delay of their timing
# views (max_clock_tree_path), and the tree is balanced to it.
set_wire_rc -clock -layer M5
set_max_transition 60 -clock_path [all_clocks]

# Tree cells of the first flavour
# Left to choose, the tree builder took the RVT buffers, which made every
# level slower.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Port buffers
# A buffer of its own for every output port whose net also feeds logic.
# The scan stitch hangs each scan_out on the last flop's QN or on a slice's
# scan_out pin, which may also feed logic; sign-off fails a port that loads
# such a net. The new buffers copy the kind that the flow put on the other
# output ports.
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
buffer_shared_outputs $block
global_connect

# Two roots beside the clock port: the slices and the top's own sinks
# The top's registers must arrive with the slices' registers, about 300 ps
# after the slices' clock pins. Mixed in one tree, the slices hung among the
# registers' clusters and the tree padded each branch of registers apart,
# below splits at 110 to 230 ps, so the derates between leaves grew with the
# padding and hold repair paid for it. Behind two roots the padding comes
# above the registers' first split, and the slices get the shortest way.
set port_net [[$block findBTerm clk] getNet]
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach name {clk_slices clk_core} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block $master ${name}_root]
  set roots($name) $root
}
set slices 0
set sinks 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set target clk_slices
    incr slices
  } else {
    set target clk_core
    incr sinks
  }
  $iterm disconnect
  $iterm connect [$block findNet $target]
}
if {$slices != 8} {
  error "clock tree: $slices slice clock pins on the clock port's net, not 8"
}
set offset 0
foreach name {clk_slices clk_core} {
  set root $roots($name)
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect [$block findNet $name]
  $root setLocation [expr {[$pin xMin] + $offset}] [expr {[$pin yMax] + 2 * $dbu}]
  $root setPlacementStatus PLACED
  set offset [expr {$offset + 4 * $dbu}]
}
puts "clock tree: $slices slice clock pins behind clk_slices_root, $sinks sinks behind clk_core_root"
