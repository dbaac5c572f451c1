# TEST PINS
# Scan shift: every scan flop takes its scan input, and the reset ports reach the registers directly
# through the synchronizer bypass.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
# The tester drives all three clock ports from one 25 MHz clock, so they are timed together and the
# chains may cross domains through their lockup latches.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 1.200 [get_clocks link_clk]
set_clock_uncertainty -hold 0.050 [get_clocks link_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.200 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ring_clk]

source [file join [file dirname [info script]] dpc_common.sdc]

# PORTS
# A quarter of the tester period each way on every port, resets included.
set budget 10.0

set core [at_mean_arrival core_clk]
set core_inputs [get_ports {pix_* rec_valid rec_data* pt_in_* scan_in* core_rst_n}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget [get_ports {rec_ready rec_line0 pt_out_* scan_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_ready rec_line0 pt_out_* scan_out*}]

set link [at_mean_arrival link_clk]
set_input_delay {*}$link -max $budget [get_ports {m_axis_tready link_rst_n}]
set_input_delay {*}$link -min 0.0 [get_ports {m_axis_tready link_rst_n}]
set_output_delay {*}$link -max $budget [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$link -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max $budget [get_ports {ring_din ring_shift ring_capture ring_update ring_rst_n}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_din ring_shift ring_capture ring_update ring_rst_n}]
set_output_delay {*}$ring -max $budget [get_ports ring_dout]
set_output_delay {*}$ring -min 0.0 [get_ports ring_dout]
