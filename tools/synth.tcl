# Synthesis of one level
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
puts "Synthesis: $top, [llength $::env(SYNTH_FILES)] source files, mode $::env(FIE_MODE)"

# Read the slow corner; the first library sets the units, so macros come last
foreach library [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $library
}
read_lef $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL, in its own polarity, for sign-off's checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart in the names, not in the logic
set_keep_hierarchy -all -across

# Read the RTL; a hardened partition stays a box
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)

set_thread_count $::env(SYNTH_THREADS)
set read_dirs {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend read_dirs -read_dir $folder
}
read_sdc {*}$read_dirs $::env(SYNTH_SDC)
synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
puts "Synthesis: writing $out_dir"
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/checks.txt
report_memories > $out_dir/memories.txt

# Count cells and flops by unit, from the first level of the flat names
set netlist [open $out_dir/$top.v]
set cells {}
set flops {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name] || $cell in {module input output wire}} {
    continue
  }
  set parts [split $name .]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "($top)"}]
  if {[string match g_* $unit]} {
    set unit $unit.[lindex $parts 1]
  }
  regsub -all {\[\d+\]} $unit {[*]} unit
  dict incr cells $unit
  if {[string match DFF* $cell] || [string match SDF* $cell]} {
    dict incr flops $unit
  }
}
close $netlist
set report [open $out_dir/units.txt w]
puts $report [format "%-36s %8s %8s" unit cells flops]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
  puts $report [format "%-36s %8d %8d" $unit $count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]]
}
close $report
puts "Synthesis: cells by unit in $out_dir/units.txt"
