# ---------------------------------------------------------------------------
# set_rc.tcl  Layer resistance and capacitance for estimates
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree's trunks are
# routed on M4 and M5 (MIN_CLK_ROUTING_LAYER), so clock nets take M5's values.
set_wire_rc -clock -layer M5

# The platform gives the supply layers no resistance, which stops power grid
# analysis (PSM-0021). The resistances are the extraction rules' values. No
# signal runs on M8 or M9, so their capacitance is a token.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
