# Scan flops: every DFFHQN becomes the SDFH of its size and flavour, with SE on scan_en
# SDFH has QN only, like DFFHQN, so the functional logic keeps its polarity;
# the chains themselves invert at each stage. Synchronizer stages stay plain
# flops, so that no chain passes through or ends on one.

set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable as the clock gates already read it (behind the port buffer, if any)
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  set port [$block findBTerm scan_en]
  set scan_enable [$port getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
  }
}

# The twin has two pins more, which swapMaster refuses, so each flop is made
# anew under its own name with its nets.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  if {[string match *sync*.stage* [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: [$inst getName] has no SDFH twin"
  }
  lappend flops $inst $twin
}
foreach {inst twin} $flops {
  set name [$inst getName]
  set nets [lmap iterm [$inst getITerms] {
    list [[$iterm getMTerm] getName] [$iterm getNet]
  }]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin_net $nets {
    lassign $pin_net pin net
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}
puts "scan swap: [expr {[llength $flops] / 2}] flops now scan flops, $kept synchronizer flops kept plain"
