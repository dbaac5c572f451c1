# CORE CLOCK, 115 MHZ GRADE
# Every figure that follows the core period is derived from it in the mode
# files: the setup uncertainty (3%), the crossing bounds of one core period,
# the test pins' budget (a quarter) and the core reset's bound.
set core_period 8.695
