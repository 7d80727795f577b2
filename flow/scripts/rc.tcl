# Wire values for estimates: the platform's, with clock wires on M5, where the tree is
# built (the platform's clock value is some 2.7 times M5's resistance).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
