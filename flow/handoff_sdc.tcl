# Plain SDC of each mode for chip integration, written from the final database
# The project's SDC computes its port budgets from the built tree; these
# copies hold the resulting numbers and need no helper to be read.

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)_$mode.sdc
}
