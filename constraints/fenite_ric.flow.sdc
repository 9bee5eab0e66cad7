# Fenite-RIC layout constraints: functional clocks, with the test controls left free

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The layout repairs hold into the SRAM inputs against 0.1 ns more, since at the fast corner sign-off's
# extracted wires left 0.1 ns less hold slack there than the router's estimate. The self-test's inputs
# are checked at A_BIST_CLK and get the same margin.
set_clock_uncertainty -hold 0.15 [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports tin_*]
set_load 0.030 [get_ports tout_*]
set_load 0.020 [get_ports {apb_* irq}]
set_load 0.010 [get_ports {core_clk pclk core_rst_n presetn scan_en test_mode scan_in* scan_out*}]

# The layout keeps data slews well under the cells' own limit of 2.5 ns, since one net across the tone
# channel, 660 um from a weak gate, reached 2.36 ns after extraction.
set_max_transition 1.5 [current_design]

# Tone-in, core_clk
set core_at [at_mean_arrival core_clk]
set tone_in [get_ports {tin_valid tin_i* tin_q* tin_class* tin_line* tin_sos}]
set_input_delay {*}$core_at -max 3.3 $tone_in
set_input_delay {*}$core_at -min 0.0 $tone_in
set_output_delay {*}$core_at -max 3.3 [get_ports tin_ready]
set_output_delay {*}$core_at -min 0.0 [get_ports tin_ready]

# Tone-out, core_clk
set tone_out [get_ports {tout_valid tout_i* tout_q* tout_class* tout_line* tout_sos}]
set_output_delay {*}$core_at -max 3.75 $tone_out
set_output_delay {*}$core_at -min 0.0 $tone_out
set_input_delay {*}$core_at -max 3.75 [get_ports tout_ready]
set_input_delay {*}$core_at -min 0.0 [get_ports tout_ready]

# APB, pclk
set pclk_at [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_at -max 10.0 $apb_in
set_input_delay {*}$pclk_at -min 0.0 $apb_in
set_output_delay {*}$pclk_at -max 10.0 $apb_out
set_output_delay {*}$pclk_at -min 0.0 $apb_out

# Test controls
# scan_en and test_mode carry no case analysis here, so the layout times the shift paths for hold and
# builds a buffer tree for both controls. They are timed against pclk: their paths to the APB outputs
# are then ordinary pclk paths, and those into the core domain take the crossing bound.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_at -max 2.0 $test_in
set_input_delay {*}$pclk_at -min 0.0 $test_in

# Scan ports, at the functional mode's budget
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_at -max 2.0 $scan_core_in
set_input_delay {*}$core_at -min 0.0 $scan_core_in
set_output_delay {*}$core_at -max 2.0 $scan_core_out
set_output_delay {*}$core_at -min 0.0 $scan_core_out
set_input_delay {*}$pclk_at -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_at -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_at -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_at -min 0.0 [get_ports {scan_out[7]}]

# Resets, both domains. The input delay only ties the pins to the clocks; the bound below times them.
set resets [get_ports {core_rst_n presetn}]
set_input_delay {*}$core_at 0.0 $resets
set_input_delay {*}$pclk_at 0.0 -add_delay $resets

# Both resets are asserted asynchronously and released through a synchronizer in each domain, so only
# the assertion is bounded: within one core period of the pin, to every synchronizer's clear.
set_max_delay -ignore_clock_latency 8.0 -from $resets
# The release is sampled by the synchronizers, so the reset pins have no hold relation to either clock.
set_false_path -hold -from $resets
# With test_mode free, the reset bypass also reaches apb_pready, a path that only shift mode uses. It
# takes the shift bound less that mode's 10 ns input budget, since its 10 ns output budget counts here.
set_max_delay -ignore_clock_latency 20.0 -from $resets -to [all_outputs]

# core_clk and pclk are asynchronous. Every crossing goes through a toggle handshake with a two-stage
# synchronizer, so its delay is bounded by one core period to keep the handshake's latency and skew small.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks pclk]
# Same bound in the other direction, pclk to core_clk.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_clocks core_clk]
# A crossing has no hold relation, since the receiving synchronizer resolves the sample.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Same for pclk to core_clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
