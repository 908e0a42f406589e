# gazipur_osd, modes func and shift (times in ps, loads in fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Core clock
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 888.8
}
create_clock -name core_clk -period $core_period [get_ports clk]
# 3% of the period, rounded up to a tenth of a ps
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# APB clock
set apb_period 10000.0
create_clock -name apb_clk -period $apb_period [get_ports pclk]
# 3% of the period, rounded up to a tenth of a ps
set_clock_uncertainty -setup [expr {ceil(0.3 * $apb_period) / 10.0}] [get_clocks apb_clk]
set_clock_uncertainty -hold 8.0 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Sign-off holds scan_en at 1 in shift and at 0 in func. The flow, which
# reads this file without a mode, leaves it free, so that its hold repair
# also sees the shift paths.
set signoff_run [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$signoff_run} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The block's timing view is written without drivers (SDC_VIEW = 1), because
# the model would count them into every arc.
if {![info exists ::env(SDC_VIEW)] || $::env(SDC_VIEW) ne "1"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [get_ports vin_ready]
set_load 5.0 [get_ports {vout_valid vout_data* vout_sof vout_eol}]
set_load 10.0 [get_ports seg_tready]
set_load 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 10.0 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# In shift every data port gets 30% of the period outside; in func each
# interface has its budget, both ways.
proc budget {func_ps period} {
  upvar mode mode
  if {$mode eq "shift"} {
    return [expr {0.3 * $period}]
  }
  return $func_ps
}

# Video in (south edge)
set video_in [budget 356.0 $core_period]
set_input_delay {*}$core_outside -max $video_in [get_ports {vin_valid vin_data* vin_tag* vin_sof vin_eol}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {vin_valid vin_data* vin_tag* vin_sof vin_eol}]
set_output_delay {*}$core_outside -max $video_in [get_ports vin_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports vin_ready]

# Video out (north edge)
set video_out [budget 444.0 $core_period]
set_output_delay {*}$core_outside -max $video_out [get_ports {vout_valid vout_data* vout_sof vout_eol}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vout_valid vout_data* vout_sof vout_eol}]
set_input_delay {*}$core_outside -max $video_out [get_ports vout_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vout_ready]

# Segment stream (south edge)
set segments [budget 489.0 $core_period]
set_input_delay {*}$core_outside -max $segments [get_ports {seg_tvalid seg_tdata* seg_tuser seg_tlast seg_tdest*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {seg_tvalid seg_tdata* seg_tuser seg_tlast seg_tdest*}]
set_output_delay {*}$core_outside -max $segments [get_ports seg_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports seg_tready]

# APB (south edge)
set apb [budget 5000.0 $apb_period]
set_input_delay {*}$apb_outside -max $apb [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max $apb [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan
# In shift the tester's pins get half the period outside, as APB does, and
# scan_en is held. In func the scan ports stand still, and get 10% of their
# clock's period outside, as the slice's do. Chain 15 ends in the APB
# registers, so its output counts from the APB clock.
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_out[%d]} $chain}]]
set apb_scan_out [get_ports {scan_out[15]}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max 5000.0 [get_ports scan_in*]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$core_outside -max 5000.0 $core_scan_out
  set_output_delay {*}$core_outside -min 0.0 $core_scan_out
  set_output_delay {*}$apb_outside -max 5000.0 $apb_scan_out
  set_output_delay {*}$apb_outside -min 0.0 $apb_scan_out
} else {
  set scan_budget [expr {0.1 * $core_period}]
  set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in*}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
  set_output_delay {*}$core_outside -min 0.0 $core_scan_out
  set_output_delay {*}$apb_outside -max [expr {0.1 * $apb_period}] $apb_scan_out
  set_output_delay {*}$apb_outside -min 0.0 $apb_scan_out
}

# Flow only: with scan_en free its paths cross the die at the core period,
# which no test uses, since the enable settles for several slow clocks before
# a capture edge. The flow gives them four periods so that it neither buffers
# nor upsizes for them. Sign-off never reads this, since it holds scan_en at
# 0 in func and at 1 in shift.
if {$mode ne "shift" && !$signoff_run} {
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
  # The bound between the clocks below would override the multicycle for
  # scan_en at the APB registers.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk] [expr {4 * $core_period}]
}

# Resets
# rst_n and presetn are asynchronous and reach only the clear pins of their
# reset synchronizers. The delay names the clock each is synchronized to; the
# bound of one period of that clock then holds in place of a budget, and
# there is no removal check.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period
set_false_path -hold -from [get_ports presetn]

# Crossings between core_clk and apb_clk
# In func the clocks are unrelated. Every crossing enters a two-flop
# synchronizer or a register that the req/ack handshake holds still while it
# is read, so each is bounded to one core period and has no hold check.
# In shift both clocks come from the tester and are timed as one.
# In shift every scan flop loads its scan input, and no chain runs from an APB
# register to a core register, since chain 15 ends in the APB registers. The
# data paths from APB to core registers are not read there and keep only
# their setup check.
if {$mode eq "shift"} {
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
}
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}
