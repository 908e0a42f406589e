# Layout checks of a saved level; exits 1 on any fault

# Queries that find nothing
set ::missed {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query args [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::missed "QUERY $args"
    }
    return $found
  }]
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set faults {}

# Constraints
foreach query $::missed {
  lappend faults "constraint matches nothing: $query"
}
with_output_to_variable text {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
    -loops -generated_clocks
}
if {[string trim $text] ne ""} {
  puts $text
  lappend faults "check_setup found gaps in the constraints"
}

# Cell placement
if {[catch {check_placement -verbose} result]} {
  lappend faults "check_placement: $result"
}

# Macros
set block [ord::get_db_block]
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name is not inside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins joined to no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend faults "check_power_grid $net: $result"
  }
}

puts "check: [llength $macros] macros, [llength [$block getInsts]] instances"
foreach fault $faults {
  puts "check: FAULT $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "check: clean"
