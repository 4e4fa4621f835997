# Final figures
# Read the extracted parasitics into each corner on its own. Read once, the
# fast corner kept the slow one's wires and its hold was several ps off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

source $::env(FIE_FLOW)/scripts/stage_report.tcl
stage_report 6_final
