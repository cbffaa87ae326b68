# Resistance of the M8 and M9 straps for the final report's drop analysis
# The platform gives these layers none, and the analysis then stops
# (PSM-0021). The figures are those of the kit's extraction rules. No signal
# runs there, so the capacitance is left at a token value.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
