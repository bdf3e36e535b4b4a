# Resolved func SDC with the AXI4 input budget of one port lowered to 3.2 ns
# Fails with: AXI4 input s_axi_araddr[0]: -max 3.200000 ns on clock clk against 3.3 ns on clk
/\[get_ports {s_axi_araddr\[0\]}\]$/s/^set_input_delay 3\.300000 /set_input_delay 3.200000 /
