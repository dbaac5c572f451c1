# MODE FUNC, 115 MHZ GRADE
source [file join [file dirname [info script]] dpc_period.sdc]
source [file join [file dirname [info script]] dpc_func_rules.sdc]
