# TEST PINS
# Mission mode holds the tester pins still: scan flops take their functional data, and each reset
# is released through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dpc_mission.sdc]

# CLOCK CROSSINGS
# Committed count (Gray) and realign acknowledge toward the link. One core_clk period, the source's, keeps
# the skew between Gray bits under one step, so the link never samples two steps at once.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Read count (Gray) and realign request toward the core, bounded by one link_clk period for the same reason.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Configuration toggle, configuration words and capture request toward the core. The words are loaded
# two core_clk cycles after the synchronized toggle changes, so one core_clk period (well under the
# source's 50 ns) keeps them ahead of their qualifier.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Snapshot words and acknowledge toward the ring. The snapshot holds until the request drops, and one
# core_clk period, the source's, keeps the words ahead of the acknowledge that qualifies them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
