# Spine regions: the segment bus register stands at the spine centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan(spine) spine_left spine_right
lassign $floorplan(die) die_left die_bottom die_right die_top
set centre [expr {($die_bottom + $die_top) / 2.0}]

# The intake sits by the stream's ports at the south edge, and the bus runs to
# slices at both ends of the spine, so its register belongs halfway. The
# placer keeps every other cell out of a region, so it is only as tall as the
# register's 80 cells need; at 40 um it pushed the compositor's cells into a
# crowd below it that the router could not clear.
set region [odb::dbRegion_create $block seg_relay]
odb::dbBox_create $region \
  [expr {round(($spine_left + 1.0) * $dbu)}] [expr {round(($centre - 3.0) * $dbu)}] \
  [expr {round(($spine_right - 1.0) * $dbu)}] [expr {round(($centre + 3.0) * $dbu)}]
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

# Channels beside the slices
# Cells placed in the channels between slices sit at the mouths of the
# slices' pin rows and crowd the wires into them. Soft blockages keep global
# placement out; repair may still use the rows.
lassign $floorplan(core) core_left core_bottom core_right core_top
foreach {left right} [list $core_left [expr {$spine_left - $floorplan(halo)}] \
    [expr {$spine_right + $floorplan(halo)}] $core_right] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}
puts "floorplan: soft blockages beside the spine"
