source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# the clock trunk runs on M6 and M7, so estimate clock wires with those layers
set_wire_rc -clock -layers {M6 M7}
