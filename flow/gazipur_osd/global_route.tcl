# Before global route: setup repair alone on the global routes
# Their estimate of the clock wires read twice the routed skew (38 against
# 18 ps at SS), and hold repair there added some 3,000 buffers that the
# routed top did not need. Hold is repaired after the tree and again on
# extracted wires in the ECO; the design rules and setup are still repaired
# here.
rename ::repair_timing_helper ::repair_timing_helper_both
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_both -setup {*}$args
}
