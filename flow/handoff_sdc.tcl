# Plain SDC of one level in one mode, written from its final database
# The project's SDC computes its port budgets from the built tree; this copy
# holds the resulting numbers and needs no helper to be read. The mode is
# given as sign-off gives it, so scan_en is held by case analysis. Each mode
# gets a session of its own, so that no constraint of one is left in the other.

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)_$::env(HANDOFF_MODE).sdc
