# The scan reorder on a bad input: one flop's scan input is moved onto the
# net that already feeds another's, so one output feeds two scan inputs.
# flow/scan_restitch.tcl must stop; this script exits 0 only if it does.
# RESTITCH_ODB: a database after the clock tree.

read_db $::env(RESTITCH_ODB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set moved [lindex $flops 100]
set other [lindex $flops 200]
set net [[$other findITerm SI] getNet]
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $net
puts "bad input: [$moved getName] takes its scan input from [$net getName], as [$other getName] does"
if {[catch {source $::env(PROJECT_DIR)/flow/scan_restitch.tcl} message]} {
  puts "bad input caught: $message"
  exit 0
}
puts "bad input not caught"
exit 1
