# Slice pins, all on the spine edge (east in R0) on M4, the clock in the middle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Ports from the south end up to the clock, and from the clock up to the north end.
# The bank side sits south, the lane side north.
set south {
  rd_data rd_valid bank_rd_addr bank_rd_valid
  bank_wr_data bank_wr_addr bank_wr_valid bank_wr_ready
  rst_n scan_en scan_in[0] scan_out[0]
}
set north {
  scan_in[1] scan_out[1] lane_busy lane_overflow
  seg_ready seg_valid seg_last seg_box seg_data
  wr_ready wr_valid wr_addr wr_data
}

proc bits {names} {
  set all [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set found {}
  foreach name $names {
    set matches [lsearch -all -inline -exact $all $name]
    if {![llength $matches]} {
      set pattern "^$name\\\[\[0-9\]+\\\]$"
      set matches [lsort -dictionary [lsearch -all -inline -regexp $all $pattern]]
    }
    if {![llength $matches]} {
      error "pins: no port $name"
    }
    lappend found {*}$matches
  }
  return $found
}

set south_pins [bits $south]
set north_pins [bits $north]
set placed [llength [concat $south_pins $north_pins clk]]
set total [llength [$block getBTerms]]
if {$placed != $total} {
  error "pins: $placed of $total ports have a place on the spine edge"
}

# Tracks of M4 inside the edge, the middle one for the clock
set layer [[$block getTech] findLayer M4]
set margin [expr {round(2.0 * $dbu)}]
set tracks [lmap y [[$block findTrackGrid $layer] getGridY] {
  if {$y < [$die yMin] + $margin || $y > [$die yMax] - $margin} continue
  set y
}]
set middle [expr {[llength $tracks] / 2}]
set side [expr {max([llength $south_pins], [llength $north_pins])}]
set step [expr {$middle / ($side + 1)}]
if {$step < 2} {
  error "pins: the spine edge has too few tracks for $side pins a side"
}

set places [list clk $middle]
set count [llength $south_pins]
foreach name $south_pins {
  lappend places $name [expr {$middle - $count * $step}]
  incr count -1
}
set count 1
foreach name $north_pins {
  lappend places $name [expr {$middle + $count * $step}]
  incr count
}
set x [expr {[$die xMax] / double($dbu)}]
foreach {name track} $places {
  set y [expr {[lindex $tracks $track] / double($dbu)}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
}
