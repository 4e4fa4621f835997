set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(u_store.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_store.u_icg.GCLK)" {5e+08 0.125}
set "::so::activity(u_store.data_q\$_DFF_P_.CLK)" {5e+08 0.125}
set "::so::activity(u_ctl.count_q\$_DFF_P_.CLK)" {2e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
