# Request valid moved to the east half of the south edge

sed -i 's/^S [0-9.]* \(M5 input req_valid\)$/S 150.000 \1/' l2_slice.pins
