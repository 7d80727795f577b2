# Wire values for estimates: the platform's, with clock wires on M5, where the tree is
# built (the platform's clock value is some 2.7 times M5's resistance).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives the power-only layers no resistance, which stops the grid's drop
# analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
