# Hand-off views of a routed level: timing views for one corner and age, or
# the constraints of one mode, each in a session of its own
set kind $::env(FIE_HANDOFF_KIND)
set out $::env(FIE_HANDOFF_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out

# Libraries of one corner. The typical corner has the kit's typical views,
# the SRAM's and the pipe's.
proc read_corner {corner} {
  set typical [concat $::env(TC_NLDM_LIB_FILES) $::env(FIE_SRAM_LIB)]
  if {[info exists ::env(FIE_PIPE_VIEWS)]} {
    lappend typical $::env(FIE_PIPE_VIEWS)/$::env(FIE_PIPE)_typical.lib
  }
  set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typical $typical]
  if {![dict exists $libraries $corner]} {
    error "handoff: no corner $corner"
  }
  foreach library [dict get $libraries $corner] {
    read_liberty $library
  }
}

if {$kind eq "views"} {
  set corner $::env(FIE_VIEW_CORNER)
  set age $::env(FIE_VIEW_AGE)
  read_corner $corner
  read_db $::env(RESULTS_DIR)/6_final.odb
  set ::env(FIE_MODE) func_$age
  set ::clock_tree_built 1

  # Read the constraints without their port drivers: a timing model would
  # count the clock port's driver into every arc, and the chip times its own
  # drivers. A driving cell, once set, cannot be taken off again.
  rename set_driving_cell fie_set_driving_cell
  proc set_driving_cell {args} {
    incr ::fie_drivers_skipped
  }
  set ::fie_drivers_skipped 0
  read_sdc $::env(FIE_SDC_FILE)
  rename set_driving_cell {}
  rename fie_set_driving_cell set_driving_cell
  if {$::fie_drivers_skipped == 0} {
    error "handoff: the constraints set no port driver to leave out; check that they were read"
  }
  puts "Handoff: $::fie_drivers_skipped set_driving_cell commands left out"
  set_propagated_clock [all_clocks]

  # Keep the shift arcs as well; the chip sets the mode at scan_en
  unset_case_analysis [get_ports $::env(FIE_SCAN_ENABLE)]
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set library $out/${design}_${corner}_$age.lib
  write_timing_model -library_name ${design}_${corner}_$age $library
  puts "Handoff: $library"
  if {$corner eq "slow" && $age eq "aged"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "Handoff: $out/$design.lef"
  }
} elseif {$kind eq "sdc"} {
  set mode $::env(FIE_HANDOFF_MODE)
  read_corner slow
  read_db $::env(RESULTS_DIR)/6_final.odb
  set ::env(FIE_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(FIE_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  puts "Handoff: $out/${design}_$mode.sdc"
} else {
  error "handoff: FIE_HANDOFF_KIND is views or sdc, not $kind"
}
