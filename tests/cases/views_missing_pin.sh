# Pin order without one port

sed -i '/ pt_out\[527\]$/d' l2_slice.pins
