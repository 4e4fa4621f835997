# Starling-FIE top-level constraints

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

# Clocks
set core_period [expr {$fie_shift ? 10000.0 : 909.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set fabric_period [expr {$fie_shift ? 10000.0 : 2000.0}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Test pins by mode
if {$fie_mode in {func_fresh func_aged}} {
  # Functional operation runs with scan shift and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$fie_mode eq "flow"} {
  # Hold the static reset bypass off in the flow. Through the bypass it reaches the ready outputs,
  # whose budgets leave no room for a port delay, and the shift modes time it.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$fie_shift} {
  # The tester drives the resets directly around their synchronizers while shifting.
  set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates and design rules
source [file join $fie_grade_dir $fie_age.sdc]

# Port budget helper
source /opt/signoff/sdc.tcl

# core_clk interfaces
set core_outside [at_mean_arrival core_clk]
set core_rest [expr {$fie_shift ? 5000.0 : 0.5 * $core_period}]

# Flat reference in the flow
# Flat timing counts the budgets from a pipe's register, which shares only the way to the clock root
# with the top's registers. Once the tree is built, the flow counts from that reference too, so that
# its repairs see the port paths as flat timing does.
set core_flat ""
if {$fie_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built
    && [info exists ::env(FIE_FLAT_CLOCK_DIR)] && $::env(FIE_FLAT_CLOCK_DIR) ne ""} {
  source [file join [file dirname [file normalize [info script]]] flat_reference.tcl]
  set core_flat [flat_reference core_clk fie_pipe $::env(FIE_FLAT_CLOCK_DIR)]
  set core_outside [flat_input $core_flat]
}

# Set an input budget from the mean arrival, or from the flat reference
proc core_input_delay {budget ports} {
  global core_outside core_flat
  set max_shift 0.0
  set min_shift 0.0
  if {$core_flat ne ""} {
    lassign [flat_input_shifts $core_flat] max_shift min_shift
  }
  set_input_delay {*}$core_outside -min $min_shift $ports
  set_input_delay {*}$core_outside -max [expr {$budget + $max_shift}] $ports
}

# Set an output budget from the mean arrival, or from the flat reference
set core_flat_shifts {}
proc core_output_delay {budget ports} {
  global core_outside core_flat core_flat_shifts
  if {$core_flat eq ""} {
    set_output_delay {*}$core_outside -min 0 $ports
    set_output_delay {*}$core_outside -max $budget $ports
  } else {
    lassign [flat_output $core_flat $ports] words max_shift min_shift
    set_output_delay {*}$words -min $min_shift $ports
    set_output_delay {*}$words -max [expr {$budget + $max_shift}] $ports
    foreach port $ports {
      dict set core_flat_shifts [get_full_name $port] $max_shift
    }
  }
}

# Grid link, north edge
set grid_budget [expr {$fie_shift ? 5000.0 : 590.0}]
set grid_inputs [get_ports {grid_valid grid_last grid_data[*]}]
core_input_delay $grid_budget $grid_inputs
core_output_delay $grid_budget [get_ports grid_ready]

# Particle link, west edge
set part_budget [expr {$fie_shift ? 5000.0 : 410.0}]
set part_inputs [get_ports {part_valid part_last part_data[*]}]
core_input_delay $part_budget $part_inputs
core_output_delay $part_budget [get_ports part_ready]

# Force link, east edge
set force_budget [expr {$fie_shift ? 5000.0 : 365.0}]
core_input_delay $force_budget [get_ports force_ready]
set force_outputs [get_ports {force_valid force_data[*]}]
core_output_delay $force_budget $force_outputs

# Scan chains on core_clk
# The last of the top's own chains runs on fabric_clk, and every other chain, those of the pipes
# included, on core_clk.
set fabric_chain 4
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain != $fabric_chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
core_input_delay $core_rest $core_scan_in
foreach port $core_scan_out {
  core_output_delay $core_rest $port
}

# Scan enable
# The tester changes scan_en between shift and capture at the shift clock, so the shift modes time it
# like the scan pins, and the functional modes hold it at 0.
if {$fie_shift} {
  core_input_delay $core_rest [get_ports scan_en]
  # Both shift clocks run at 10 ns from the tester, so scan_en must also settle at the fabric_clk
  # registers and clock gates within one shift cycle. This bound replaces the one-core-cycle crossing
  # bound below, which is meant for data between the running clocks.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk] $core_period
  set fie_scan_en_fabric_hold 1
} elseif {$fie_mode eq "flow"} {
  core_input_delay $core_rest [get_ports scan_en]
  # scan_en is held at 0 in the functional modes and changes at the 10 ns shift period in the shift
  # modes, so no mode asks its setup within a core cycle. Keep its hold checks for the repair, those
  # at the fabric_clk registers and clock gates included, and drop its setup, whose 455 ps budget
  # into the pipes and the clock gates no repair can meet, and the crossing bound of core_clk into
  # fabric_clk, which would count the tree's latency against a test pin.
  set_false_path -setup -from [get_ports scan_en]
  set fie_scan_en_fabric_hold 1
} else {
  set fie_scan_en_fabric_hold 0
}

# Scan inputs of the pipes outside shift
# A pipe's timing view keeps its scan arcs so that the shift modes can time the chains, but a view
# cannot hold the case analysis on scan_en inside the pipe. With scan_en at 0 every scan flop takes
# its functional input, so nothing at a pipe's scan input reaches a register.
if {!$fie_shift} {
  set pipe_scan_inputs [get_pins -quiet {u_pipe*/scan_in*}]
  if {[llength $pipe_scan_inputs] > 0} {
    set_false_path -through $pipe_scan_inputs
  }
}

# Core reset
# core_rst_n is asynchronous. It clears the reset synchronizer and gates the ready outputs at once,
# so bound every path from it to one cycle in place of a port budget, and skip hold. The bound
# counts the output delay too where the reset reaches a ready output.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]

# A bound that ignores clock latency takes the output budget as a bare number, and in the flow the flat
# reference moves the budgets of the ready outputs by the latency inside a pipe. Move their reset bound
# with them, so that it stays at one period.
if {$core_flat ne ""} {
  foreach port [get_ports {grid_ready part_ready force_valid}] {
    set shift [dict get $core_flat_shifts [get_full_name $port]]
    set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to $port [expr {$core_period + $shift}]
  }
}

# Core reset release
# The synchronizer's output rises a cycle before the top's registered reset, while every ready and
# valid register is still held low, so its release never changes a port. The testbench checks in
# every run that grid_ready, part_ready and force_valid stay low through the third edge after each
# core reset ends.
set core_release [get_cells -quiet {u_core_reset_sync.u_sync.stage2*}]
if {[llength $core_release] == 0} {
  # Synthesis keeps the hierarchy, so there the flop carries its module path.
  set core_release [get_cells {u_core_reset_sync/u_sync/stage2*}]
}
set_false_path -from $core_release -to [get_ports {grid_ready part_ready force_valid}]

# fabric_clk interfaces
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_rest [expr {$fie_shift ? 5000.0 : 0.5 * $fabric_period}]

# scan_en's hold at the fabric_clk registers and clock gates
# In shift both clocks come from the tester at 10 ns, so scan_en is not asynchronous to fabric_clk
# there, and the core-to-fabric hold false path of the crossings below would drop its hold at the
# fabric_clk registers and clock gates. A minimum input delay of 0 against fabric_clk times that hold,
# in the flow too, so that its repair sees it. It has no maximum, so setup keeps the bounds above.
if {$fie_scan_en_fabric_hold} {
  set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
}

# AHB-Lite slave, south edge
set ahb_budget [expr {$fie_shift ? 5000.0 : 1000.0}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs

# Scan chain on fabric_clk
set_input_delay {*}$fabric_outside -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_outside -max $fabric_rest [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -min 0 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -max $fabric_rest [get_ports "scan_out\[$fabric_chain\]"]

# Fabric reset
# fabric_rst_n is asynchronous. It clears the reset synchronizer and drops ahb_hreadyout at once,
# so bound every path from it to one cycle in place of a port budget, and skip hold.
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $fabric_period
set_false_path -hold -from [get_ports fabric_rst_n]

# Fabric reset release
# As for the core reset: ahb_hreadyout's register is still held low when the synchronizer releases,
# and the testbench checks in every run that ahb_hreadyout stays low through the third edge after
# each fabric reset ends.
set fabric_release [get_cells -quiet {u_fabric_reset_sync.u_sync.stage2*}]
if {[llength $fabric_release] == 0} {
  set fabric_release [get_cells {u_fabric_reset_sync/u_sync/stage2*}]
}
set_false_path -from $fabric_release -to [get_ports ahb_hreadyout]

# Crossings between core_clk and fabric_clk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or data held steady behind a
# synchronized handshake, so bound its delay to one core cycle, which keeps a bundle ahead of its
# qualifier, and skip hold, which has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 909
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 909
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
