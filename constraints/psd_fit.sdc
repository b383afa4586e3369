# ============================================================================
# psd_fit.sdc
# Partition timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Core period, unless a mode file has set the shift period
set clk_period 7.5
if {[info exists shift_period]} {
    set clk_period $shift_period
}

create_clock -name clk_core -period $clk_period [get_ports clk_core]
create_clock -name clk_fit  -period $clk_period [get_ports clk_fit]

set_clock_uncertainty -setup 0.22 [get_clocks {clk_core clk_fit}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_fit}]

# The two clock pins come from separate trunks of the top, about 2.0 ns each
# from their common root. Between the pins, 5% OCV on each trunk gives 0.20 ns
# and the top holds the nominal difference within 0.10 ns, so paths between
# the clocks carry 0.30 ns on top of the ordinary uncertainty.
set pin_skew 0.30
set_clock_uncertainty -setup [expr {0.22 + $pin_skew}] -from clk_core -to clk_fit
set_clock_uncertainty -setup [expr {0.22 + $pin_skew}] -from clk_fit  -to clk_core
set_clock_uncertainty -hold  [expr {0.05 + $pin_skew}] -from clk_core -to clk_fit
set_clock_uncertainty -hold  [expr {0.05 + $pin_skew}] -from clk_fit  -to clk_core

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# A driving cell on the clock pins would be counted into every arc of the
# partition's timing views, so the flow sets timing_views to leave it out
set driven [all_inputs]
if {[info exists timing_views]} {
    set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port but the clocks and the reset has its register inside, next to
# the pin. The top gets 70% of the period for its register and its wire to
# the farthest partition (about 3.4 mm), the partition 30% for its own.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_TCL)
}
set core [at_mean_arrival clk_core]
set outside [expr {0.70 * $clk_period}]

# ADC frame
set_input_delay  {*}$core -max $outside [get_ports {adc_data[*] adc_valid}]
set_input_delay  {*}$core -min 0.0      [get_ports {adc_data[*] adc_valid}]

# Time base and partition number
set_input_delay  {*}$core -max $outside [get_ports {ts_frame[*] fit_index[*]}]
set_input_delay  {*}$core -min 0.0      [get_ports {ts_frame[*] fit_index[*]}]

# Control port
set_input_delay  {*}$core -max $outside [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$core -min 0.0      [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max $outside [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core -min 0.0      [get_ports {cfg_ack cfg_rdata[*]}]

# Records and credits
set_output_delay {*}$core -max $outside [get_ports {rec_valid rec_data[*] rec_stamp[*] rec_horizon[*]}]
set_output_delay {*}$core -min 0.0      [get_ports {rec_valid rec_data[*] rec_stamp[*] rec_horizon[*]}]
set_input_delay  {*}$core -max $outside [get_ports rec_credit]
set_input_delay  {*}$core -min 0.0      [get_ports rec_credit]

# Clock request
set_output_delay {*}$core -max $outside [get_ports fit_clk_en]
set_output_delay {*}$core -min 0.0      [get_ports fit_clk_en]

# Scan
set_input_delay  {*}$core -max $outside [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0      [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0      [get_ports {scan_out[*]}]

# Scan enable and scan mode are held for many cycles around every change,
# so only shift gives them the share of the period. At the core period the
# flow then sizes their trees without a false budget.
set test_budget 0.0
if {[info exists shift_period]} {
    set test_budget $outside
}
set_input_delay  {*}$core -max $test_budget [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -min 0.0          [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# The zero input delay only makes the port a startpoint. The raw reset is
# asynchronous and reaches only the first stage of the partition's reset
# synchroniser, so its path is bounded to one core period instead.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
