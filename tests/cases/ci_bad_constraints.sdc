# Deliberately faulty constraints for the CI check: a query that matches nothing and
# outputs left without a delay. The CI check must fail on them.
source constraints/sussex_dmc.sdc
set_false_path -to [get_pins no_such_register/D]
set_output_delay -clock clk 0.0 [get_ports no_such_port]
unset_output_delay [get_ports {s_axi_rdata[*]}]
