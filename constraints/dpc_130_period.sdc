# CORE CLOCK, 130 MHZ GRADE
# The fastest core clock at which the 100 MHz link still drains one patch a
# line: 64 core cycles of 7.692 ns (492 ns) against 49 beats of 10 ns (490 ns).
# link_clk, ring_clk and scan shift are those of the 115 MHz grade, and so is
# every figure that does not follow the core period.
set core_period 7.692
