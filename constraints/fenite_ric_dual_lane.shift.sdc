# Fenite-RIC two-lane derivative, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both from the tester at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every flop shifts through its scan data pin, and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the tester controls every clear directly.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports tin_*]
set_load 0.030 [get_ports tout_*]
set_load 0.020 [get_ports {apb_* irq}]
set_load 0.010 [get_ports {core_clk pclk core_rst_n presetn scan_en test_mode scan_in* scan_out*}]

# Core domain ports and chains 0 to 6, core_clk
set core_at [at_mean_arrival core_clk]
set core_in [get_ports {tin_valid tin_i* tin_q* tin_class* tin_line* tin_sos tout_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {tin_ready tout_valid tout_i* tout_q* tout_class* tout_line* tout_sos
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_at -max 10.0 $core_in
set_input_delay {*}$core_at -min 0.0 $core_in
set_output_delay {*}$core_at -max 10.0 $core_out
set_output_delay {*}$core_at -min 0.0 $core_out

# APB ports and chain 7, pclk
set pclk_at [at_mean_arrival pclk]
set pclk_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set pclk_out [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[7]}]
set_input_delay {*}$pclk_at -max 10.0 $pclk_in
set_input_delay {*}$pclk_at -min 0.0 $pclk_in
set_output_delay {*}$pclk_at -max 10.0 $pclk_out
set_output_delay {*}$pclk_at -min 0.0 $pclk_out

# Test controls, both domains
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core_at -max 10.0 $test_in
set_input_delay {*}$core_at -min 0.0 $test_in
set_input_delay {*}$pclk_at -max 10.0 -add_delay $test_in
set_input_delay {*}$pclk_at -min 0.0 -add_delay $test_in

# Resets, both domains
set resets [get_ports {core_rst_n presetn}]
set_input_delay {*}$core_at -max 10.0 $resets
set_input_delay {*}$core_at -min 0.0 $resets
set_input_delay {*}$pclk_at -max 10.0 -add_delay $resets
set_input_delay {*}$pclk_at -min 0.0 -add_delay $resets

# The resets are held inactive while shifting, and test_mode hands them to every clear, to the
# handshake flags that the synchronizers sample and to apb_pready. They are bounded within the 40 ns
# shift period to 30 ns, which leaves 10 ns for the spread between the tester's 10 ns at the input and
# its 10 ns at an output.
set_max_delay -ignore_clock_latency 30.0 -from $resets
# A reset is never released within a shift cycle, so the pins have no hold relation to either clock.
set_false_path -hold -from $resets

# core_clk and pclk stay asynchronous in shift, and the chains never cross between them. Functional
# crossings keep the functional bound of one core period, so both modes judge the same handshake wiring.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks pclk]
# Same bound in the other direction, pclk to core_clk.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_clocks core_clk]
# A crossing has no hold relation, since the receiving synchronizer resolves the sample.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Same for pclk to core_clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
