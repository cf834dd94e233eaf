# WIRE PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops grid analysis; these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELLS KEPT FROM REPAIR
# DFFHQx4 has no scan twin; scan flops and clock gates are placed by script, never by repair.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]

# LAYERS
set_routing_layers -signal M2-M7 -clock M2-M7
