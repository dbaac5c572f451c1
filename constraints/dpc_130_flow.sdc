# FLOW, 130 MHZ GRADE
# Both modes' paths at once, for synthesis and the layout's repairs.
source [file join [file dirname [info script]] dpc_130_period.sdc]
source [file join [file dirname [info script]] dpc_flow_rules.sdc]
