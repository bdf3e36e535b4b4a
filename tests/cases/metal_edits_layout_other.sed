# Layout netlist whose register of ECC_ADDRESS bit 10 takes a constant, so it is not the base
# Fails with: the layout differs from the base synthesis at 1 points
/ecc_address\[10\]\$_DFFE_PP0P_  (/,/);/s/\.D([^)]*)/.D(1'b0)/
