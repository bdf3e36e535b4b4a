# Deliberately faulty constraints for the CI check: the clocks and input delays alone, so
# every output is an unconstrained endpoint, and two constraints on objects that do not
# exist. The CI check must fail on both faults.
create_clock -name clk -period 7.299 [get_ports clk]
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 2 [get_ports clk_ctl]
set_input_delay -clock clk 1.0 [delete_from_list [all_inputs] [get_ports {clk clk_ctl}]]
set_false_path -to [get_pins no_such_register/D]
set_output_delay -clock clk 0.0 [get_ports no_such_port]
