# After the outline: slices and keep-outs, then the scan flops
source $::env(PROJECT_DIR)/flow/gazipur_osd/slices.tcl
source $::env(PROJECT_DIR)/flow/gazipur_osd/regions.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
