# Final report settings

# Give M8 and M9 the extraction rules' resistance and M7's capacitance
# The platform leaves both at zero, which stops the supply analysis
# (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01
