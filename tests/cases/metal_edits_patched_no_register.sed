# Patched netlist without the register of ECC_ADDRESS bit 10, which the patch changes
# Fails with: registers of the base are missing from the patched netlist, such as u_return.ecc_address[10]$_DFFE_PP0P_
/^ *sg13g2_dfrbpq_1 \\u_return\.ecc_address\[10\]\$_DFFE_PP0P_  (/,/);/d
