# WORKLOAD ACTIVITY
# The router simulates the stage's own netlist from the port VCD, with its
# cycles at the period of the constraints already read, and leaves every
# pin's activity for report_power. A pin that the run did not reach keeps an
# estimate, so any such pin stops the script.
proc stage_power_activity {vcd scope} {
  report_power_profile -input_vcd $vcd -scope $scope
  set left 0
  foreach pin [get_pins -hierarchical *] {
    if {[lindex [get_property $pin activity] 2] ne "simulated"} {
      incr left
    }
  }
  if {$left > 0} {
    error "stage power: $left pins without simulated activity"
  }
}
