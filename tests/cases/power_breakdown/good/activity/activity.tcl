set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(en)" {1e+08 0.25}
set "::so::activity(din\[0\])" {3e+08 0.5}
set "::so::activity(din\[1\])" {2e+08 0.4}
set "::so::activity(u_core.u_mem.ce_in)" {1e+08 0.25}
set "::so::activity(u_core.u_mem.clk)" {2e+09 0.5}
set "::so::activity(u_core.u_mem.we_in)" {2e+07 0.05}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
