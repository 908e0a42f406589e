# After the clock tree: scan chains reordered by leaf, port budgets against
# the tree, repair at both corners

source $::env(PROJECT_DIR)/flow/scan_restitch.tcl

# The budgets count from a register near the mean arrival (-reference_pin),
# so they follow the tree through the repairs below.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Setup and hold at both corners
repair_timing_helper

# Input ports left without a buffer
# The repair above takes the flow's buffer off rst_n, and sign-off fails a
# port that meets logic directly.
buffer_bare_inputs [ord::get_db_block] {clk pclk}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
