# Spine regions: the segment bus register stands at the spine centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan(spine) spine_left spine_right
lassign $floorplan(die) die_left die_bottom die_right die_top
set centre [expr {($die_bottom + $die_top) / 2.0}]

# The intake sits by the stream's ports at the south edge, and the bus runs to
# slices at both ends of the spine, so its register belongs halfway.
set region [odb::dbRegion_create $block seg_relay]
odb::dbBox_create $region \
  [expr {round(($spine_left + 1.0) * $dbu)}] [expr {round(($centre - 20.0) * $dbu)}] \
  [expr {round(($spine_right - 1.0) * $dbu)}] [expr {round(($centre + 20.0) * $dbu)}]
set group [odb::dbGroup_create $region seg_relay]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_seg_relay.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "floorplan: no cells of u_seg_relay"
}
puts "floorplan: $members cells of u_seg_relay in the spine centre"
