# After the outline: macros and keep-outs, then the scan flops
source $::env(PROJECT_DIR)/flow/osd_slice/macros.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
