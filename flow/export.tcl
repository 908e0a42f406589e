# DEF and netlist of a saved stage, for the checks, the pictures and the equivalence check
read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_NETLIST)
}
