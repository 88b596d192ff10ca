# The platform gives M8 and M9 no resistance, which stops the IR analysis of
# the final report (PSM-0021). Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Setup ECO by Vt swaps on the routed database
source flow/eco_vt.tcl
