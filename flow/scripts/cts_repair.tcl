# Timing repair after the clock tree
source $::env(FIE_FLOW)/scripts/clock_balance.tcl

# Read the constraints again with the tree built, so that port delays count
# from the registers' mean clock arrival, or at the top from flat timing's
# reference with the pipes at the top's mean, where the timing ECO brings
# them. Estimate the wires before and after, since the timer keeps the
# reduced nets from before the port loads.
set ::clock_tree_built 1
set ::flat_reference_pipes_at_top 1
estimate_parasitics -placement
read_sdc $::env(FIE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with the fast corner's margin
set_dont_use $::env(DONT_USE_CELLS)
puts [format "Tree: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree stage
source $::env(FIE_FLOW)/scripts/stage_report.tcl
stage_report 4_cts
