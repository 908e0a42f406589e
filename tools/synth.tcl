# gatesyn script for one level; tools.mk passes the settings in the environment

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 1]

# Libraries
# The standard cells come first because the first library sets the units.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
lassign [setting SYNTH_TIE_CELLS] high high_pin low low_pin
set_tie_cells -high [list $high $high_pin] -low [list $low $low_pin]

# Registers
# Every register of the RTL keeps its name and polarity, so that the
# equivalence check pairs them and the scan swap finds them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set options [list -top $top -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]

# Constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
