source flow/settings.tcl

set outline_goals {utilization 52.0 die_area 2000000}
