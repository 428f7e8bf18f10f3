# Wire RC fitted to the extraction

# Set the layer RC fitted by scripts/correlate_parasitics.tcl
# The fit leaves out the nets of the 50 worst paths. The platform's table
# rates M6's resistance and M7's capacitance well below the extraction,
# which makes global-route estimates too kind.
set_layer_rc -layer M2 -resistance 3.46869E-02 -capacitance 1.83591E-01
set_layer_rc -layer M3 -resistance 3.42769E-02 -capacitance 1.58250E-01
set_layer_rc -layer M4 -resistance 2.34047E-02 -capacitance 1.91739E-01
set_layer_rc -layer M5 -resistance 2.17850E-02 -capacitance 1.77461E-01
set_layer_rc -layer M6 -resistance 1.68289E-02 -capacitance 1.87090E-01
set_layer_rc -layer M7 -resistance 1.47918E-02 -capacitance 1.92266E-01
set_wire_rc -signal -resistance 2.39573E-02 -capacitance 2.08029E-01
set_wire_rc -clock -layer M5
