# Starling-FIE pipe constraints

# Select the mode
# FIE_MODE is func_fresh, func_aged, shift_fresh or shift_aged. Left unset, the flow gets the aged
# functional constraints with scan_en free, so that repair also sees the scan paths.
if {[info exists ::FIE_MODE]} {
  set fie_mode $::FIE_MODE
} elseif {[info exists ::env(FIE_MODE)]} {
  set fie_mode $::env(FIE_MODE)
} else {
  set fie_mode flow
}
if {$fie_mode ni {func_fresh func_aged shift_fresh shift_aged flow}} {
  error "FIE_MODE is $fie_mode, and must be func_fresh, func_aged, shift_fresh, shift_aged or flow"
}
set fie_shift [string match shift_* $fie_mode]
set fie_age [expr {[string match *_fresh $fie_mode] ? "fresh" : "aged"}]

# Locate the grade output
if {[info exists ::env(FIE_GRADE_DIR)]} {
  set fie_grade_dir $::env(FIE_GRADE_DIR)
} else {
  set fie_grade_dir [file join [file dirname [file dirname [file normalize [info script]]]] build grade]
}
if {![file exists [file join $fie_grade_dir $fie_age.sdc]]} {
  error "[file join $fie_grade_dir $fie_age.sdc] is missing: run scripts/grade.py first"
}

# Clock
set core_period [expr {$fie_shift ? 10000.0 : 909.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable by mode
# Functional operation runs with scan shift off. The shift modes leave scan_en free and time it
# below, since the tester changes it between shift and capture at the shift clock.
if {$fie_mode in {func_fresh func_aged}} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The pipe's timing views are written with FIE_PORT_DRIVERS at 0, since a timing model would fold
# the driver into every arc of the clock port, and the top times its own drivers.
if {[info exists ::FIE_PORT_DRIVERS]} {
  set fie_port_drivers $::FIE_PORT_DRIVERS
} elseif {[info exists ::env(FIE_PORT_DRIVERS)]} {
  set fie_port_drivers $::env(FIE_PORT_DRIVERS)
} else {
  set fie_port_drivers 1
}
if {$fie_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates and design rules
source [file join $fie_grade_dir $fie_age.sdc]

# Port budget helper
source /opt/signoff/sdc.tcl

# core_clk interfaces
# Both sides of the pipe edge register every signal, so each side owns half of the cycle.
set core_outside [at_mean_arrival core_clk]
set half [expr {$fie_shift ? 5000.0 : 455.0}]

# Reset from the top's synchronizer
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -max $half [get_ports core_rst_n]

# Plane link
set plane_inputs [get_ports {plane_valid plane_last plane_data[*]}]
set_input_delay {*}$core_outside -min 0 $plane_inputs
set_input_delay {*}$core_outside -max $half $plane_inputs
set_output_delay {*}$core_outside -min 0 [get_ports plane_credit]
set_output_delay {*}$core_outside -max $half [get_ports plane_credit]

# Particle link
set ptcl_inputs [get_ports {ptcl_valid ptcl_kind[*] ptcl_data[*]}]
set_input_delay {*}$core_outside -min 0 $ptcl_inputs
set_input_delay {*}$core_outside -max $half $ptcl_inputs
set_output_delay {*}$core_outside -min 0 [get_ports ptcl_credit]
set_output_delay {*}$core_outside -max $half [get_ports ptcl_credit]

# Force link
set pforce_outputs [get_ports {pforce_valid pforce_data[*]}]
set_output_delay {*}$core_outside -min 0 $pforce_outputs
set_output_delay {*}$core_outside -max $half $pforce_outputs
set_input_delay {*}$core_outside -min 0 [get_ports pforce_credit]
set_input_delay {*}$core_outside -max $half [get_ports pforce_credit]

# Status
set_output_delay {*}$core_outside -min 0 [get_ports status_busy]
set_output_delay {*}$core_outside -max $half [get_ports status_busy]

# Scan chains
# A scan output runs on through the top's route to a scan port of the block, with no register between,
# and that port has half the cycle outside. Leave the route its 75 ps as well. Flat timing read 73 ps
# from a pipe's scan output to the top's port, where scan_out[20] kept 3.6 ps of setup.
set scan_route [expr {$fie_shift ? 0.0 : 75.0}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max $half [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max [expr {$half + $scan_route}] [get_ports {scan_out[*]}]

# Scan enable, free in shift and in the flow
if {$fie_mode ni {func_fresh func_aged}} {
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -max $half [get_ports scan_en]
}
