# Timing summary of a routed level in one mode and corner
source [file join [file dirname [info script]] timing_figures.tcl]

set design $::env(DESIGN_NAME)
set mode $::env(FIE_SUMMARY_MODE)
set corner $::env(FIE_SUMMARY_CORNER)
set out $::env(FIE_SUMMARY_DIR)
set age [expr {[string match *_fresh $mode] ? "fresh" : "aged"}]
puts "Timing summary: $design in $mode at the $corner corner"

# Inputs of one corner alone: the kit's cells, the SRAM's typical view and,
# at the top, the pipe's view of this corner and age
set kit [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $kit $corner]} {
  error "timing summary: no corner $corner"
}
set libraries [concat $::env([dict get $kit $corner]) $::env(FIE_SRAM_LIB)]
if {[info exists ::env(FIE_PIPE)]} {
  lappend libraries $::env(FIE_PIPE_VIEWS)/$::env(FIE_PIPE)_${corner}_$age.lib
}
set database $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
set sdc $::env(FIE_SDC_FILE)
foreach input [concat $libraries [list $database $spef $sdc]] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "timing summary: $input is missing or empty"
  }
}

# Name the session by the corner's short name, as flat timing does
set label [dict get {slow SS typical TT fast FF} $corner]
file mkdir $out
set figures $out/${mode}_${label}_figures.txt
file delete -force $figures
set stream [open $figures.new w]
puts $stream "level $design\nmode $mode\ncorner $label"
foreach {kind name} [list database $database spef $spef sdc $sdc] {
  puts $stream "input $kind $name"
}
foreach library $libraries {
  puts $stream "input library $library"
}
close $stream

# Read the design and its parasitics
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef

# Read the mode's constraints on the built tree
set ::env(FIE_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, since the port budgets asked for clock
# arrivals before the port loads were set
read_spef $spef

# Write the figures and the worst paths
fie_timing::write_figures $figures.new
fie_timing::write_paths $out/${mode}_${label}_worst.txt 5 [expr {[string match shift_* $mode] ? $::env(FIE_SCAN_ENABLE) : {}}]
file rename -force $figures.new $figures
puts [format "Timing summary: %s %s %s setup %.1f ps, hold %.1f ps" $design $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
