# Top grid: rails and straps to M7 in the spine, M7 at half that pitch over
# the slices onto their M6 pins, and an M8-M9 mesh for the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
# M8 and M9 are thin for top layers and allow 2 um at most, so the mesh is
# dense: at 1.6 um every 21.6 um the drop to the slices read 4.5%.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break the cut spacing above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 straps join their M6 pins
# Over each slice the slices' own grid takes the place of the core grid's
# M7 straps, at half their pitch and in line with them, so that the slice's
# M6 pins are joined every 5.4 um. At 10.8 um, sign-off's drop analysis read
# 1.995% on VDD at the slices against the top's 2.0%, most of it along the
# slices' M6 pins between the straps. The offset counts from the edge of
# each orientation's column of slices to the centre of the first VSS strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
# centre of the core grid's first VSS strap on M7 (offset 1.0 above)
set first_vss [expr {$core_x + 1.0}]
foreach orient {R0 MY} {
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "osd_slice" && [$inst getOrient] eq $orient} {
      lappend edges [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
  }
  set edges [lsort -unique -real $edges]
  if {[llength $edges] != 1} {
    error "pdn: slices in $orient stand at [llength $edges] x positions, one expected"
  }
  set offset [expr {fmod(fmod($first_vss - [lindex $edges 0], 5.4) + 5.4, 5.4)}]
  define_pdn_grid -name slices_$orient -voltage_domains CORE -macro -cells osd_slice \
    -orient $orient -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid slices_$orient -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 \
    -offset [format %.3f $offset]
  add_pdn_connect -grid slices_$orient -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid slices_$orient -layers {M7 M8} -cut_pitch 0.114
  puts [format "pdn: slices in %s at x %.3f um, M7 straps every 5.4 um from %.3f um" \
    $orient [lindex $edges 0] $offset]
}
