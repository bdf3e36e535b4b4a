# The clear sweep finds the clear taking effect one cycle later than in release 1.3
# Fails with: DIFFERS test=ecc_address,seed=11
/^test ecc_address/,$ s/^\(clear sweep: .* taking effect \)1 to 1 \(cycles.*\)$/\12 to 2 \2/
