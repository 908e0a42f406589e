# Before the clock tree: clock wires, slew aim, buffers for shared output nets

set block [ord::get_db_block]

# Clock wires on M5, and a slew aim for the tree
# Sign-off allows 60 ps at the clock pins at TT; aiming there at SS leaves room.
# The slices' clock pins are sinks with the insertion delay of their timing
# views (max_clock_tree_path), and the tree is balanced to it.
set_wire_rc -clock -layer M5
set_max_transition 60 -clock_path [all_clocks]

# A buffer of its own for every output port whose net also feeds logic
# The scan stitch hangs each scan_out on the last flop's QN or on a slice's
# scan_out pin, which may also feed logic; sign-off fails a port that loads
# such a net. The new buffers copy the kind that the flow put on the other
# output ports.
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
buffer_shared_outputs $block
global_connect

# Slice clock pins
set slices 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm clk]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "clock tree: slice [$inst getName] has no clock"
  }
  incr slices
}
puts "clock tree: $slices slice clock pins, balanced by their views' insertion delay"
