# MODE FUNC, 130 MHZ GRADE
source [file join [file dirname [info script]] dpc_130_period.sdc]
source [file join [file dirname [info script]] dpc_func_rules.sdc]
