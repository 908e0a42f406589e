# Slice macros and keep-outs, at the places that floorplan.py chose

source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_memories {master places halo} {
  set block [ord::get_db_block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set names [instances_of $master]
  if {[llength $names] != [llength $places]} {
    error "floorplan: [llength $names] instances of $master, [llength $places] places"
  }
  foreach name $names place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

# Banks and lane memories
place_memories fakeram_256x64 $floorplan(banks) $floorplan(halo)
place_memories fakeregfile_128x64 $floorplan(accumulators) $floorplan(halo)
place_memories fakeregfile_64x64 $floorplan(edges) $floorplan(halo)

# Keep-outs between the backs of the bank pairs
foreach box $floorplan(blockages) {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
