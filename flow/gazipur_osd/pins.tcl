# Top ports: video out at the north end of the spine, all others at the south end

source $::env(FLOORPLAN_DATA)
lassign $floorplan(spine) spine_west spine_east
set region "[expr {$spine_west + 2.0}]-[expr {$spine_east - 2.0}]"

set north {}
set south {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match vout_* $name]} {
    lappend north $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -region top:$region -pin_names $north
set_io_pin_constraint -region bottom:$region -pin_names $south
