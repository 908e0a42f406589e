# Power of one level for each activity file and instance scope

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# design
if {[info exists ::env(POWER_DEF)]} {
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# parasitics
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# one report for each run and each copy of the level
foreach {run activity} $::env(POWER_ACTIVITY) {
  foreach {copy scope} $::env(POWER_SCOPES) {
    read_saif -scope $scope $activity
    report_power -digits 4 -format json > $::env(POWER_OUT)/${run}_${copy}.json
  }
}
