source /opt/signoff/sdc.tcl

# PROPAGATED CLOCKS
# The flow sets ::clock_tree_built once the tree exists and reads this file again, so that port budgets
# count from the measured clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
