# After the outline: slices and keep-outs, the scan flops, then the regions
source $::env(PROJECT_DIR)/flow/gazipur_osd/slices.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
# The scan swap makes each flop anew, so regions take their members after it.
source $::env(PROJECT_DIR)/flow/gazipur_osd/regions.tcl
