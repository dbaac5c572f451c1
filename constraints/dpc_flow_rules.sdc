source [file join [file dirname [info script]] dpc_mission.sdc]

# TEST PINS
# Left free here, so that repair sees the shift paths and the reset bypass as well as mission paths.
set test_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# CLOCK CROSSINGS
# Same bounds as in mission mode. In scan shift the three clocks come from one tester clock, so hold on
# every crossing is kept here at zero against the propagated clocks, and repair fixes it for that mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_min_delay 0.0 -from [get_clocks core_clk] -to [get_clocks link_clk]

# Link to core, as in mission mode, with hold kept for scan shift.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_min_delay 0.0 -from [get_clocks link_clk] -to [get_clocks core_clk]

# Ring to core, as in mission mode, with hold kept for scan shift.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_min_delay 0.0 -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring, as in mission mode, with hold kept for scan shift.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_min_delay 0.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
