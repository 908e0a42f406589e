# osd_slice, modes func and shift (times in ps, loads in fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Core clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 888.8
}
create_clock -name core_clk -period $period [get_ports clk]
# 3% of the period, rounded up to a tenth of a ps
set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they get twice the derate. Their
# checks grow both ways, which asks 55 ps of hold for their 50.
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$memory]
}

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
# The timing view of the placed slice is written without drivers
# (SDC_VIEW = 1), because the model would count them into every arc.
if {![info exists ::env(SDC_VIEW)] || $::env(SDC_VIEW) ne "1"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# Port budgets
# Every slice port is registered on both sides; the spine's wire gets 60% of
# the period and the slice keeps the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]

# Segment input from the intake
set_input_delay {*}$outside -max $budget [get_ports {seg_valid seg_data* seg_last seg_box*}]
set_input_delay {*}$outside -min 0.0 [get_ports {seg_valid seg_data* seg_last seg_box*}]
set_output_delay {*}$outside -max $budget [get_ports seg_ready]
set_output_delay {*}$outside -min 0.0 [get_ports seg_ready]

# Lane writes to the crossbar
set_output_delay {*}$outside -max $budget [get_ports {wr_valid wr_addr* wr_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {wr_valid wr_addr* wr_data*}]
set_input_delay {*}$outside -max $budget [get_ports wr_ready]
set_input_delay {*}$outside -min 0.0 [get_ports wr_ready]

# Bank writes from the crossbar
set_input_delay {*}$outside -max $budget [get_ports {bank_wr_valid bank_wr_addr* bank_wr_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bank_wr_valid bank_wr_addr* bank_wr_data*}]
set_output_delay {*}$outside -max $budget [get_ports bank_wr_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bank_wr_ready]

# Reads for the compositor
set_input_delay {*}$outside -max $budget [get_ports {bank_rd_valid bank_rd_addr*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bank_rd_valid bank_rd_addr*}]
set_output_delay {*}$outside -max $budget [get_ports {rd_valid rd_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rd_valid rd_data*}]

# Lane status
set_output_delay {*}$outside -max $budget [get_ports {lane_busy lane_overflow}]
set_output_delay {*}$outside -min 0.0 [get_ports {lane_busy lane_overflow}]

# Reset, synchronous from a register of the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan
# The scan ports move only in shift, where they get 30% of the period outside.
# In func they stand still, and a tenth keeps their trees timed, not squeezed.
if {$mode eq "shift"} {
  set scan_budget [expr {0.3 * $period}]
} else {
  set scan_budget [expr {0.1 * $period}]
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Flow only: with scan_en free its tree would have to reach every flop in
# one core period, which no test uses. The flow gives it four periods so that
# it does not buffer for it. Sign-off never reads this, since it holds scan_en
# at 0 in func and times it at 10 ns in shift.
if {$mode ne "shift" && !$signoff_run} {
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
