# Wire estimates: the platform's layers, with clock wires as M5
# The platform takes 51 ohm/um for clock wires, near M2. The tree is routed
# on M4 to M7, so its estimate follows M5 (19 ohm/um).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
