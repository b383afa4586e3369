# ============================================================================
# psd_top.sdc
# Top-level timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Functional periods, unless a mode file has set the shift period
set clk_period      7.5
set link_period    25.0
set apb_period     50.0
if {[info exists shift_period]} {
    set clk_period  $shift_period
    set link_period $shift_period
    set apb_period  $shift_period
}

create_clock -name clk_core -period $clk_period  [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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
# A driving cell on the clock ports would be counted into every arc of the
# top's timing views, so the flow sets timing_views to leave it out
set driven [all_inputs]
if {[info exists timing_views]} {
    set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_TCL)
}
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_link]
set apb  [at_mean_arrival clk_apb]

# ADC frames, south edge
set_input_delay  {*}$core -max  2.7 [get_ports adc*]
set_input_delay  {*}$core -min  0.0 [get_ports adc*]

# Readout link, north edge
set_input_delay  {*}$link -max 11.0 [get_ports link_ready]
set_input_delay  {*}$link -min  0.0 [get_ports link_ready]
set_output_delay {*}$link -max 11.0 [get_ports {link_data[*] link_valid link_last}]
set_output_delay {*}$link -min  0.0 [get_ports {link_data[*] link_valid link_last}]

# APB3, west edge
set_input_delay  {*}$apb  -max 20.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb  -min  0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb  -max 20.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb  -min  0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan, west edge. Chains 0 to 16 are on clk_core, 17 on clk_link and 18 on
# clk_apb. Only shift gives the outside half of the chain clock's period (the
# shift budget of 20 ns at 40 ns). Chains 0 to 15 cross the whole die to the
# partitions' pin gaps, about 4.2 mm to u_fit3, so at the core period the flow
# and the functional mode keep only a tenth outside and leave the rest to
# that wire.
set scan_share 0.1
if {[info exists shift_period]} {
    set scan_share 0.5
}
set core_chains {}
for {set chain 0} {$chain <= 16} {incr chain} {
    lappend core_chains $chain
}
foreach chain $core_chains {
    set_input_delay  {*}$core -max [expr {$scan_share * $clk_period}]  [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$core -min 0.0                                 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max [expr {$scan_share * $clk_period}]  [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0.0                                 [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$link -max [expr {$scan_share * $link_period}] [get_ports {scan_in[17]}]
set_input_delay  {*}$link -min 0.0                                 [get_ports {scan_in[17]}]
set_output_delay {*}$link -max [expr {$scan_share * $link_period}] [get_ports {scan_out[17]}]
set_output_delay {*}$link -min 0.0                                 [get_ports {scan_out[17]}]
set_input_delay  {*}$apb  -max [expr {$scan_share * $apb_period}]  [get_ports {scan_in[18]}]
set_input_delay  {*}$apb  -min 0.0                                 [get_ports {scan_in[18]}]
set_output_delay {*}$apb  -max [expr {$scan_share * $apb_period}]  [get_ports {scan_out[18]}]
set_output_delay {*}$apb  -min 0.0                                 [get_ports {scan_out[18]}]

# Scan enable and scan mode are held for many cycles around every change,
# so only shift gives them the share of the period. At the core period the
# flow then sizes their trees without a false budget.
set test_budget 0.0
if {[info exists shift_period]} {
    set test_budget [expr {0.5 * $clk_period}]
}
set_input_delay  {*}$core -max $test_budget [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -min 0.0          [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The zero input delays only make the ports startpoints. Each raw reset is
# asynchronous and reaches only the first stages of reset synchronisers, in
# the top and in every partition, so its paths are bounded to one core
# period instead.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$link 0.0 [get_ports rst_link_n]
set_input_delay {*}$apb  0.0 [get_ports rst_apb_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_apb_n}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Readout FIFO: the Gray write pointer and the FIFO reset cross into
# clk_link through two-stage synchronisers. The bound keeps the pointer
# bits within one core period of each other.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# Readout FIFO: the Gray read pointer returns to clk_core through two-stage
# synchronisers, bounded like the write pointer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Bridge: the request and the held address and data cross into clk_core.
# The request is synchronised and qualifies the held words, which are stable
# for its whole four-phase cycle.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Bridge: the acknowledge, core_idle and the held read data return to
# clk_apb. The acknowledge is synchronised and qualifies the read data.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
