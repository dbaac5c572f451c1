# ROUTED LIMITS
# laypnr's repair on the extracted routed design: slew and capacitance limits
# only, each round routed and extracted again and undone if it loses. Setup
# and hold stay as routed (no setup repair below the margin the stage met,
# no hold repair).
proc repair_routed_limits {cap_margin} {
  repair_routed_timing -rounds 2 -skip_hold -setup_margin -10.0 \
    -design_args [list -cap_margin $cap_margin]
}
