# After the first global placement: scan chains by location, then lockup
# latches where chain 15 changes from the core clock to the APB clock
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/gazipur_osd/lockup.tcl
