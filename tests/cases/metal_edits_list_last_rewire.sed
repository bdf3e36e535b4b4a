# Edit list without the rewiring of the read data's ECC_ADDRESS term, so s_axil_rdata[1] keeps its old logic
# Fails with: the edited layout differs from the patched netlist at 1 points
/^disconnect\t_064761_\tB1$/d
/^connect\t_064761_\tB1\t/d
