# A global activity setting between the pin settings, which the breakdown cannot take per pin
# Fails with: power_breakdown_activity_unparsed.tcl:3: unparsed line: set_power_activity -global
set "::so::activity(clk)" {2.73973e+08 0.5}
set "::so::activity(u_csr.core_config\[0\]\$_DFF_PP1_.Q)" {0 1}
set_power_activity -global -activity 0.1
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
