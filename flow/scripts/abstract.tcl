# Partition views for one corner
set corner $::env(FIE_VIEW_CORNER)
set views $::env(FIE_BUILD)/views
file mkdir $views
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(FIE_VIEW_SOURCE).odb

# Drop the port drivers, which the model would count into every arc
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $::env(OBJECTS_DIR)/view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $copy
read_sdc $view_sdc

# Time the placed design and write the views
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
puts "Views: $views/$::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef from $::env(FIE_VIEW_SOURCE)"
