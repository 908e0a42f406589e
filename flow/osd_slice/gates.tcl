# Clock gates beside the clock pin, once the rows are cut round the macros
# They take consecutive rows below the middle of the spine edge, so that the
# part of the tree that runs while the slice is idle stays short.

source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan(clock_gates) gate_x gate_y
set right [expr {round($gate_x * $dbu)}]

set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y > round($gate_y * $dbu)} continue
  set box [$row getBBox]
  if {[$box xMax] < $right} continue
  list $row_y $row
}]]
set gates [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
if {[llength $gates] > [llength $rows]} {
  error "clock gates: [llength $gates] gates, [llength $rows] rows"
}

# Taps and end caps already stand in these rows: step left past them
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach name $gates entry [lrange $rows 0 [expr {[llength $gates] - 1}]] {
  set row [lindex $entry 1]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + ($right - $width - $row_x) / $site * $site}]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$y0 < $row_y + $height && $y1 > $row_y && $x0 < $x + $width && $x1 > $x} {
        set clear 0
        set x [expr {$x - $site}]
        break
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend taken [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
}
puts "clock gates: [llength $gates] placed beside the clock pin"
