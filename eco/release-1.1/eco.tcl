# Release 1.1 netlist change on the routed release 1.0 top: the core reset
# level held for the APB side until its copy returns, the register file's
# hold, the bridge's cut flag, and the input ports closed from the fall of
# rst_n. Names of the release 1.0 netlist; new
# registers are named as synthesis names them.

set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_pin {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  return $iterm
}

# A new cell, placed for a start on the reference cell's origin; the
# placement of the edit then gives it a legal site nearby.
proc eco_cell {name master_name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name is there already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set origin [[eco_inst $near] getLocation]
  $inst setLocation [lindex $origin 0] [lindex $origin 1]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $name
  return $inst
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name is there already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $name
  return $net
}

# Connect pins to a net; a pin that is on another net is moved.
proc eco_connect {net_name args} {
  set net [eco_net $net_name]
  foreach {inst_name pin} $args {
    set iterm [eco_pin $inst_name $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::eco_rewired "$inst_name/$pin [[$iterm getNet] getName] -> $net_name"
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Remove a cell, and a net that it leaves with no pin
proc eco_remove {name} {
  set inst [eco_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  lappend ::eco_removed $name
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend ::eco_removed "net [$net getName]"
      odb::dbNet_destroy $net
    }
  }
}

set ::eco_cells {}
set ::eco_nets {}
set ::eco_rewired {}
set ::eco_removed {}

# Nets of release 1.0
set core_reset_n _015780_
set core_clock clknet_leaf_9_clk_core
set core_scan_enable net6520
set apb_reset_n_n _015674_
set level1_n _015795_
set level2_n _015676_
set psel_q_n _015794_
set pready_n _015792_
set armed_data _052922_
set apb_scan_enable net11733
set apb_clock clknet_leaf_3_pclk

set core_flop {u_reset_ctrl.core_reset$_DFFE_PP_}
set level1 {u_reset_ctrl.u_core_reset_level.stage1$_DFF_P_}
set level2 {u_reset_ctrl.u_core_reset_level.stage2$_DFF_P_}
set armed {u_regs.armed$_DFFE_PP_}
set flag {u_reset_ctrl.apb_reset_flag$_DFF_P_}
set pend {u_reset_ctrl.apb_reset_pend$_DFF_P_}
set seen1 {u_reset_ctrl.u_apb_reset_seen.stage1$_DFF_P_}
set seen2 {u_reset_ctrl.u_apb_reset_seen.stage2$_DFF_P_}
set cut {u_apb_bridge.cut$_DFF_P_}
set echo {u_reset_ctrl.apb_reset_echo$_DFF_P_}

# New registers, scan flops on the clock leaves of their neighbours
foreach name [list $flag $pend $seen1 $seen2] {
  eco_cell $name SDFHx1_ASAP7_75t_L $core_flop
  eco_connect $core_clock $name CLK
  eco_connect $core_scan_enable $name SE
}
foreach name [list $cut $echo] {
  eco_cell $name SDFHx1_ASAP7_75t_L $level2
  eco_connect $apb_clock $name CLK
  eco_connect $apb_scan_enable $name SE
}

foreach {net pin} {eco_flag_n QN eco_pend_n QN eco_seen1_n QN eco_seen2_n QN} name [list $flag $pend $seen1 $seen2] {
  eco_new_net $net
  eco_connect $net $name $pin
}
eco_new_net eco_cut_n
eco_connect eco_cut_n $cut QN
eco_new_net eco_echo_n
eco_connect eco_echo_n $echo QN

# Flag: (flag & core_reset) | (!seen & (flag | pend | core_reset))
eco_cell u_eco_flag_any NAND3x1_ASAP7_75t_R $core_flop
eco_cell u_eco_flag_keep NOR2x1_ASAP7_75t_R $core_flop
eco_cell u_eco_flag_next AO21x1_ASAP7_75t_R $core_flop
foreach net {eco_flag_any eco_flag_keep eco_flag_d} {
  eco_new_net $net
}
eco_connect eco_flag_n u_eco_flag_any A u_eco_flag_keep A
eco_connect eco_pend_n u_eco_flag_any B
eco_connect $core_reset_n u_eco_flag_any C u_eco_flag_keep B
eco_connect eco_flag_any u_eco_flag_any Y u_eco_flag_next A2
eco_connect eco_flag_keep u_eco_flag_keep Y u_eco_flag_next B
eco_connect eco_seen2_n u_eco_flag_next A1
eco_connect eco_flag_d u_eco_flag_next Y $flag D

# Pend: seen & (pend | (core_reset & !flag))
eco_cell u_eco_flag_true INVx1_ASAP7_75t_R $core_flop
eco_cell u_eco_pend_keep OA21x2_ASAP7_75t_R $core_flop
eco_cell u_eco_pend_next NOR2x1_ASAP7_75t_R $core_flop
foreach net {eco_flag eco_pend_keep eco_pend_d} {
  eco_new_net $net
}
eco_connect eco_flag_n u_eco_flag_true A
eco_connect eco_flag u_eco_flag_true Y u_eco_pend_keep A2
eco_connect $core_reset_n u_eco_pend_keep A1
eco_connect eco_pend_n u_eco_pend_keep B
eco_connect eco_pend_keep u_eco_pend_keep Y u_eco_pend_next B
eco_connect eco_seen2_n u_eco_pend_next A
eco_connect eco_pend_d u_eco_pend_next Y $pend D

# Copy back into the core domain, a pclk edge behind the bridge's
eco_cell u_eco_echo_in NOR2x1_ASAP7_75t_R $level2
eco_new_net eco_echo_d
eco_connect $apb_reset_n_n u_eco_echo_in A
eco_connect $level2_n u_eco_echo_in B
eco_connect eco_echo_d u_eco_echo_in Y $echo D
eco_cell u_eco_seen1_in INVx1_ASAP7_75t_R $core_flop
eco_cell u_eco_seen2_in INVx1_ASAP7_75t_R $core_flop
eco_new_net eco_seen1_d
eco_new_net eco_seen2_d
eco_connect eco_echo_n u_eco_seen1_in A
eco_connect eco_seen1_d u_eco_seen1_in Y $seen1 D
eco_connect eco_seen1_n u_eco_seen2_in A
eco_connect eco_seen2_d u_eco_seen2_in Y $seen2 D

# Level synchronizer: the flag in, cleared by the APB reset
eco_remove _087862_
eco_cell u_eco_level1_in NOR2x1_ASAP7_75t_R $level1
eco_cell u_eco_level2_in NOR2x1_ASAP7_75t_R $level2
eco_new_net eco_level1_d
eco_new_net eco_level2_d
eco_connect $apb_reset_n_n u_eco_level1_in A u_eco_level2_in A
eco_connect eco_flag_n u_eco_level1_in B
eco_connect eco_level1_d u_eco_level1_in Y $level1 D
eco_connect $level1_n u_eco_level2_in B
eco_connect eco_level2_d u_eco_level2_in Y $level2 D

# Register file: no request taken while the bridge has not seen the reset
eco_cell u_eco_hold_n AND2x2_ASAP7_75t_R $armed
eco_cell u_eco_armed_in AND2x2_ASAP7_75t_R $armed
eco_new_net eco_hold_n
eco_new_net eco_armed_d
eco_connect eco_flag_n u_eco_hold_n A
eco_connect eco_pend_n u_eco_hold_n B
eco_connect eco_hold_n u_eco_hold_n Y u_eco_armed_in B
eco_connect $armed_data u_eco_armed_in A
eco_connect eco_armed_d u_eco_armed_in Y $armed D

# Bridge: the reset as now or as seen earlier in the access
eco_cell u_eco_reset_seen_n AND2x2_ASAP7_75t_R $level2
eco_new_net eco_reset_seen_n
eco_connect eco_reset_seen_n u_eco_reset_seen_n Y _054270_ A _086294_ A _087861_ A
eco_connect $level2_n u_eco_reset_seen_n A
eco_connect eco_cut_n u_eco_reset_seen_n B
eco_cell u_eco_cut_any NOR3x1_ASAP7_75t_R $level2
eco_cell u_eco_cut_in AND2x2_ASAP7_75t_R $level2
eco_new_net eco_cut_any
eco_new_net eco_cut_d
eco_connect $apb_reset_n_n u_eco_cut_any A
eco_connect $psel_q_n u_eco_cut_any B
eco_connect eco_reset_seen_n u_eco_cut_any C
eco_connect eco_cut_any u_eco_cut_any Y u_eco_cut_in A
eco_connect $pready_n u_eco_cut_in B
eco_connect eco_cut_d u_eco_cut_in Y $cut D

# Scan: the core registers after the core reset flop, the cut flag after
# the level synchronizer, each in the chain that already runs there
set next_core [lindex [lsearch -all -inline -glob [lmap it [[eco_net $core_reset_n] getITerms] {
  expr {[$it getMTerm] ne "NULL" && [[$it getMTerm] getName] eq "SI" ? [[$it getInst] getName] : ""}
}] ?*] 0]
set next_apb [lindex [lsearch -all -inline -glob [lmap it [[eco_net $level2_n] getITerms] {
  expr {[[$it getMTerm] getName] eq "SI" ? [[$it getInst] getName] : ""}
}] ?*] 0]
if {$next_core eq "" || $next_apb eq ""} {
  error "eco: scan links after $core_flop or $level2 not found"
}
eco_connect $core_reset_n $flag SI
eco_connect eco_flag_n $pend SI
eco_connect eco_pend_n $seen1 SI
eco_connect eco_seen1_n $seen2 SI
eco_connect eco_seen2_n $next_core SI
eco_connect $level2_n $cut SI
eco_connect eco_cut_n $echo SI
eco_connect eco_echo_n $next_apb SI
set ::eco_scan [list "$core_flop -> $flag -> $pend -> $seen1 -> $seen2 -> $next_core" \
  "$level2 -> $cut -> $echo -> $next_apb"]

# Input ports: each ready, and each unit's acceptance, ANDed with the
# reset control's port enable (synchronizer output and not core_reset). One
# NOR3 of the inverted terms replaces each port's inverter, so that the
# port keeps a single gate after its flop. The enable's terms come from
# drivers of their own beside the reset control, since the port budgets
# leave no room for the slew of the existing nets over 35 to 75 um.
set sync_flop {u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PN0_}
eco_cell u_eco_sync_n BUFx3_ASAP7_75t_L $sync_flop
eco_new_net eco_sync_n
eco_connect _015787_ u_eco_sync_n A
eco_connect eco_sync_n u_eco_sync_n Y
eco_cell u_eco_core_reset INVx3_ASAP7_75t_L $core_flop
eco_new_net eco_core_reset
eco_connect $core_reset_n u_eco_core_reset A
eco_connect eco_core_reset u_eco_core_reset Y
set sync_n eco_sync_n
set core_reset eco_core_reset
set seg_ready_n _015765_
set seg_ready net400
set vin_ready_n _015788_
set vin_ready net401
set vin_accept _054262_

eco_remove _061663_
eco_cell u_eco_seg_ready NOR3x2_ASAP7_75t_L {u_intake.seg_tready$_DFF_P_}
eco_connect $seg_ready_n u_eco_seg_ready A
eco_connect $sync_n u_eco_seg_ready B
eco_connect $core_reset u_eco_seg_ready C
eco_connect $seg_ready u_eco_seg_ready Y

eco_remove _053226_
eco_cell u_eco_vin_ready NOR3x1_ASAP7_75t_L output401
eco_connect $vin_ready_n u_eco_vin_ready A
eco_connect $sync_n u_eco_vin_ready B
eco_connect $core_reset u_eco_vin_ready C
eco_connect $vin_ready u_eco_vin_ready Y $vin_accept B

puts "eco: [llength $::eco_cells] cells added, [llength $::eco_removed] removed, [llength $::eco_nets] nets added, [llength $::eco_rewired] pins moved"
foreach line $::eco_rewired {
  puts "eco: moved $line"
}
foreach line $::eco_scan {
  puts "eco: scan $line"
}
