# Starting values from the kit's OpenRCX rules (scripts/rc_from_rules.tcl), for a
# minimum-width wire with a free track on each side between the layers below and
# above. They are to be fitted against OpenRCX on the placed block.

# ROUTING LAYERS
set_layer_rc -layer Metal1 -resistance 6.875e-04 -capacitance 1.327e-04
set_layer_rc -layer Metal2 -resistance 4.400e-04 -capacitance 1.626e-04
set_layer_rc -layer Metal3 -resistance 4.400e-04 -capacitance 1.711e-04
set_layer_rc -layer Metal4 -resistance 4.400e-04 -capacitance 1.639e-04
set_layer_rc -layer Metal5 -resistance 4.400e-04 -capacitance 1.519e-04

# VIAS
# Per cut, from the technology LEF, which OpenRCX and the IR check also use.
set_layer_rc -via Via1 -resistance 2.0e-02
set_layer_rc -via Via2 -resistance 2.0e-02
set_layer_rc -via Via3 -resistance 2.0e-02
set_layer_rc -via Via4 -resistance 2.0e-02
set_layer_rc -via TopVia1 -resistance 4.0e-03
set_layer_rc -via TopVia2 -resistance 2.2e-03

# WIRES BEFORE ROUTING
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
