# ------------------------------------------------------------------
# layer_rc.tcl
# Layer parasitics with the top power layers
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the
# flow's power grid analysis (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated as M5, where the router puts them.
set_wire_rc -clock -layer M5
