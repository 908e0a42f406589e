# Lockup latches where a scan chain changes clock
# After the stitch, a flop whose scan input comes from a flop of another clock
# gets it through a latch that is open while the launching clock is low
# (DLLx1). The shifted bit then changes half a period after the launching
# edge, so the capturing clock's tree may be that much later without a hold
# miss. Uses clock_port from scan_stitch.tcl.

set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {$latch_master eq "NULL"} {
  error "lockup: no DLLx1_ASAP7_75t_L"
}
set changes {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [$iterm getInst]
    if {![string match SDFH* [[$source getMaster] getName]]} continue
    if {[clock_port $source] ne [clock_port $inst]} {
      lappend changes [list $source $inst $net]
    }
  }
}
set index 0
foreach change $changes {
  lassign $change source inst net
  set name "scan_lockup_$index"
  set latch [odb::dbInst_create $block $latch_master $name]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $out
  lassign [$source getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts "lockup: $name from [$source getName] ([clock_port $source]) to [$inst getName] ([clock_port $inst])"
  incr index
}
global_connect
puts "lockup: $index latches"
if {[info exists ::env(LOCKUPS_EXPECTED)] && $index != $::env(LOCKUPS_EXPECTED)} {
  error "lockup: $index latches, $::env(LOCKUPS_EXPECTED) expected"
}
