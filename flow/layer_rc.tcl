# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). Resistance from the extraction rules, capacitance as M7's.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01
