# Timing of a saved stage in one mode, slow corner
set stage $::env(FIE_REPORT_STAGE)
set mode $::env(FIE_MODE)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Let port budgets count from the mean arrival of the built tree
set tree [expr {[string index $stage 0] >= 4}]
set ::clock_tree_built $tree
read_sdc $::env(SDC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Estimate wires from the placement, or route them globally once routed
if {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out $::env(FIE_BUILD)/timing_${stage}_$mode.txt
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set summary [open $out w]
puts $summary [format "stage %s mode %s corner slow" $stage $mode]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $setup $tns $hold]
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
puts [format "Timing: %s in %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %s clocks; %s" \
  $stage $mode $setup $tns $hold [expr {$tree ? "propagated" : "ideal"}] $out]
