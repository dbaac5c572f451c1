source flow/settings.tcl

set routing_layers Metal2-TopMetal1
