# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {round(30.0 * $core_period) / 1000.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

create_clock -name link_clk -period 10.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.300 [get_clocks link_clk]
set_clock_uncertainty -hold 0.050 [get_clocks link_clk]

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.500 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ring_clk]

source [file join [file dirname [info script]] dpc_common.sdc]

# CORE_CLK INTERFACES
set core [at_mean_arrival core_clk]

set pixels [get_ports {pix_test_* pix_ref_* pix_diff_*}]
set_input_delay {*}$core -max 3.5 $pixels
set_input_delay {*}$core -min 0.0 $pixels

set_input_delay {*}$core -max 3.9 [get_ports {rec_valid rec_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core -max 3.9 [get_ports {rec_ready rec_line0}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_ready rec_line0}]

set_input_delay {*}$core -max 4.3 [get_ports {pt_in_valid pt_in_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {pt_in_valid pt_in_data*}]
set_output_delay {*}$core -max 4.3 [get_ports {pt_out_valid pt_out_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_out_valid pt_out_data*}]

set test_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core -max $test_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# LINK_CLK INTERFACES
set link [at_mean_arrival link_clk]

set_output_delay {*}$link -max 5.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$link -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$link -max 5.0 [get_ports m_axis_tready]
set_input_delay {*}$link -min 0.0 [get_ports m_axis_tready]

# RING_CLK INTERFACES
set ring [at_mean_arrival ring_clk]

set_input_delay {*}$ring -max 20.0 [get_ports {ring_din ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_din ring_shift ring_capture ring_update}]
set_output_delay {*}$ring -max 20.0 [get_ports ring_dout]
set_output_delay {*}$ring -min 0.0 [get_ports ring_dout]

# RESETS
# The reset ports are asynchronous outside scan. Each must reach its synchronizer, and through the test_mode
# bypass every register of its domain, within one period of that domain, and has no hold check to keep.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Link reset, bounded by one link_clk period for the same reason.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# Ring reset, bounded by one ring_clk period for the same reason.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
