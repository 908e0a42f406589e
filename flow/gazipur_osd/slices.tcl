# The eight slices at the places that floorplan.py chose, with keep-outs round them

source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($floorplan(halo) * $dbu)}]

foreach index {0 1 2 3 4 5 6 7} place $floorplan(slices) {
  lassign $place x y orient
  set name u_slice_$index
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "osd_slice"} {
    error "floorplan: no slice $name"
  }
  # place_macro keeps the mirrored copies' pins and rows on the top's tracks
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
