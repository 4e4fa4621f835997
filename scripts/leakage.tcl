# Leakage of one level and corner
set level $::env(FIE_LEAKAGE_LEVEL)
set corner $::env(FIE_LEAKAGE_CORNER)
set netlist $::env(FIE_LEAKAGE_NETLIST)
set spef $::env(FIE_LEAKAGE_SPEF)
set activity $::env(FIE_LEAKAGE_ACTIVITY)
set out $::env(FIE_LEAKAGE_OUT)
set partition [expr {[info exists ::env(FIE_LEAKAGE_PARTITION)] ? $::env(FIE_LEAKAGE_PARTITION) : ""}]
set views [expr {[info exists ::env(FIE_LEAKAGE_VIEWS)] ? $::env(FIE_LEAKAGE_VIEWS) : {}}]
puts "Leakage: $level at $corner"

# Check every input before reading any
set inputs [concat $::env(FIE_LEAKAGE_LEF) $::env(FIE_LEAKAGE_LIBERTY) $views \
  $::env(FIE_LEAKAGE_SDC) $netlist $spef $activity]
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    error "leakage: $input is missing or empty"
  }
}

# Read the operating point from each Liberty header
proc liberty_header {path} {
  set stream [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  set text [read $stream 20000]
  close $stream
  set point {}
  foreach key {nom_temperature nom_voltage leakage_power_unit} {
    if {![regexp "\\m$key\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $text -> value]} {
      error "leakage: $path has no $key in its header"
    }
    lappend point [string trim $value]
  }
  return $point
}

# Read the cell outlines and one corner's libraries
foreach lef $::env(FIE_LEAKAGE_LEF) {
  read_lef $lef
}
set libraries {}
foreach library [concat $::env(FIE_LEAKAGE_LIBERTY) $views] {
  read_liberty $library
  lappend libraries [list $library {*}[liberty_header $library]]
}

# Link the level. At the top, the partition's hardened view stands for
# each of its instances.
read_verilog $netlist
link_design $level
set partition_instances {}
if {$partition ne ""} {
  set partition_instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {[llength $partition_instances] == 0} {
    error "leakage: $level has no instance of $partition"
  }
}

# Read sign-off's extraction. A line that the reader skips fails the
# session, since it shows a SPEF of another layout.
with_output_to_variable text {read_spef $spef}
puts -nonewline $text
if {[regexp -line {^\[(WARNING|ERROR)[^\]]*\].*$} $text line]} {
  error "leakage: $spef does not fit the netlist: $line"
}

# Read the fresh functional constraints, which hold the test pins and
# define the clocks that mark the clock network
set ::FIE_MODE func_fresh
set ::env(FIE_MODE) func_fresh
set ::clock_tree_built 1
read_sdc $::env(FIE_LEAKAGE_SDC)
set clocks 0
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
    incr clocks
  }
}
if {$clocks == 0} {
  error "leakage: the constraints define no clock with a source"
}

# Load the workload's toggle rate (per second) and duty of each pin. The
# duty selects the state of each cell, and with it the leakage entry of
# the Liberty cell that applies.
set stream [open $activity]
set entries 0
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set workload([subst -nocommands -novariables $name]) [list $rate $duty]
    incr entries
  }
}
close $stream
if {$entries == 0} {
  error "leakage: $activity holds no pin activity"
}
set per_unit [sta::time_ui_sta 1.0]
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists workload($name)]} {
    lassign $workload($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * $per_unit}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists workload($name)]} {
    lassign $workload($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $duty
    incr annotated
  }
}
puts "Leakage: $annotated of $entries workload entries matched pins and ports"

# Sum leakage by group, as the timer classes the cells
set scene [lindex [get_scenes] 0]
set groups [sta::design_power $scene]
set total [lindex $groups 2]

# Sum leakage by library cell
set cells {}
set instances 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set reference [get_property $instance ref_name]
  set leakage [lindex [sta::instance_power $instance $scene] 2]
  lassign [expr {[dict exists $cells $reference] ? [dict get $cells $reference] : {0 0.0}}] count sum
  dict set cells $reference [list [incr count] [expr {$sum + $leakage}]]
  incr instances
}
if {$instances == 0} {
  error "leakage: $level has no cells"
}

# Write the result. The file appears only when the session is complete.
set result [open $out.new w]
puts $result "level $level\ncorner $corner\nmode func_fresh"
puts $result "input netlist $netlist\ninput spef $spef\ninput activity $activity"
foreach entry $libraries {
  puts $result [format "library %s temperature %s voltage %s unit %s" {*}$entry]
}
puts $result "activity_entries $entries\nactivity_annotated $annotated"
puts $result "instances $instances"
if {$partition ne ""} {
  puts $result "partition $partition [llength $partition_instances]"
}
foreach name {sequential combinational clock macro pad} index {6 10 14 18 22} {
  puts $result [format "group %s %.6e" $name [lindex $groups $index]]
}
foreach reference [lsort [dict keys $cells]] {
  puts $result [format "cell %s %d %.6e" $reference {*}[dict get $cells $reference]]
}
puts $result [format "leakage_w %.6e" $total]
close $result
file rename -force $out.new $out
puts [format "Leakage: %s %s %.4f mW in %d cells" $level $corner [expr {$total * 1e3}] $instances]
