# Partition views for one corner and age
set corner $::env(FIE_VIEW_CORNER)
set age $::env(FIE_VIEW_AGE)
set stage [expr {[info exists ::env(FIE_VIEW_STAGE)] ? $::env(FIE_VIEW_STAGE) : "6_final"}]
set views [expr {[info exists ::env(FIE_VIEW_DIR)] ? $::env(FIE_VIEW_DIR) : "$::env(FIE_BUILD)/views"}]
file mkdir $views
puts "Views: $::env(DESIGN_NAME) at $corner, $age, from $stage"

# Read this corner's libraries alone. With several corners loaded, the fast
# view took the slow clock-to-output, which hides hold misses at the top.
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(FIE_SRAM_LIB)]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the functional constraints of this age without port drivers, which a
# timing model would count into every arc of the clock port
set ::env(FIE_MODE) func_$age
set ::env(FIE_PORT_DRIVERS) 0
set ::clock_tree_built 1
read_sdc $::env(FIE_SDC_FILE)
set_propagated_clock [all_clocks]

# Free the scan enable, so that the views keep the shift arcs as well; the
# top sets the mode at its own scan_en port
unset_case_analysis [get_ports $::env(FIE_SCAN_ENABLE)]

# Time the routed pipe on its extracted parasitics; an earlier stage gives
# estimates from the placement, for checks that start before routing
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_${corner}_$age $views/$::env(DESIGN_NAME)_${corner}_$age.lib
puts "Views: $views/$::env(DESIGN_NAME)_${corner}_$age.lib"

# Write the registers' mean clock latency, early and late, from which the
# top builds flat timing's reference for its port budgets. Macros and clock
# gates are left out, as flat timing leaves them out of its mean. The clock
# pin gets the slew of the top's block buffer, after the timing model, into
# whose every arc a driving cell would be counted.
set_driving_cell -lib_cell $::env(FIE_BLOCK_BUFFER) -pin Y [get_ports core_clk]
set early 0.0
set late 0.0
set latest 0.0
set count 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  incr count
}
if {$count == 0} {
  error "views: no register of core_clk has a clock arrival"
}
set stream [open $views/$::env(DESIGN_NAME)_${corner}_${age}_clock.txt w]
puts $stream [format "registers %d\nearly_ps %.2f\nlate_ps %.2f\nlatest_ps %.2f" $count [expr {$early / $count}] \
  [expr {$late / $count}] $latest]
close $stream
puts [format "Views: %d registers, mean clock latency %.1f ps early and %.1f ps late, latest %.1f ps" $count \
  [expr {$early / $count}] [expr {$late / $count}] $latest]

# Write the abstract once, from the first session
if {$corner eq "slow" && $age eq "aged"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "Views: $views/$::env(DESIGN_NAME).lef"
}
