# Port timing window of one mode and corner
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts timing_figures.tcl]

set design $::env(FIE_WINDOW_DESIGN)
set mode $::env(FIE_WINDOW_MODE)
set corner $::env(FIE_WINDOW_CORNER)
set check $::env(FIE_WINDOW_CHECK)
set patterns $::env(FIE_WINDOW_PORTS)
set netlist $::env(FIE_WINDOW_NETLIST)
set spef $::env(FIE_WINDOW_SPEF)
set out $::env(FIE_WINDOW_OUT)
set age [expr {[string match *_fresh $mode] ? "fresh" : "aged"}]
puts "Port window: $check from $patterns of $design in $mode at $corner"

# Map the check to the timer's path delay
if {$check eq "setup"} {
  set delay max
} elseif {$check eq "hold"} {
  set delay min
} else {
  error "port window: the check '$check' is neither setup nor hold"
}
if {[llength $patterns] == 0} {
  error "port window: no port pattern given"
}

# Check every input before reading any
set inputs [concat $::env(FIE_WINDOW_LEF) $::env(FIE_WINDOW_LIBERTY) $::env(FIE_WINDOW_SDC) $netlist $spef]
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    error "port window: $input is missing or empty"
  }
}

# Read the cell outlines and one corner's libraries, the pipe's view included
foreach lef $::env(FIE_WINDOW_LEF) {
  read_lef $lef
}
foreach library $::env(FIE_WINDOW_LIBERTY) {
  read_liberty $library
}

# Link the level
read_verilog $netlist
link_design -hier $design

# Read sign-off's extraction. A line that the reader skips fails the
# session, since it shows a SPEF of another layout.
proc read_parasitics {spef} {
  with_output_to_variable text {read_spef $spef}
  puts -nonewline $text
  if {[regexp -line {^\[(WARNING|ERROR)[^\]]*\].*$} $text line]} {
    error "port window: $spef does not fit the netlist: $line"
  }
}
read_parasitics $spef

# Read the mode's constraints on the built tree. The port budgets take
# their reference register from the propagated clocks, so the wires must
# be read before the constraints.
set ::FIE_MODE $mode
set ::env(FIE_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FIE_WINDOW_SDC)
set clocks 0
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
    incr clocks
  }
}
if {$clocks == 0} {
  error "port window: the constraints define no clock with a source"
}

# Read the parasitics again, since the constraints set the port loads
read_parasitics $spef

# Collect the input ports of every pattern
set ports {}
foreach pattern $patterns {
  set matched [get_ports -quiet $pattern]
  set matched_inputs [lmap port $matched {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  if {[llength $matched_inputs] == 0} {
    error "port window: the pattern '$pattern' matches no input port of $design"
  }
  lappend ports {*}$matched_inputs
}
set port_names [lsort -unique [lmap port $ports {get_full_name $port}]]
puts "Port window: [llength $port_names] input ports"

# Find the worst path to every endpoint that the ports reach. The pins of
# a path come endpoint first.
set path_ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
  error "port window: no $check path from $patterns"
}
set worst ""
set worst_end ""
foreach path_end $path_ends {
  set slack [$path_end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_end $path_end
  }
}
set worst_pins [[$worst_end path] pins]
set startpoint [get_full_name [lindex $worst_pins end]]
set endpoint [get_full_name [$worst_end pin]]
if {[lsearch -exact $port_names $startpoint] < 0} {
  error "port window: the worst path starts at $startpoint, which is not one of the ports"
}

# Show the worst path in the log
report_checks -from [lindex $worst_pins end] -to [$worst_end pin] -path_delay $delay -digits 4

# Fail on a net of the worst path without parasitics
set bare {}
set unannotated [fie_timing::unannotated_drivers]
foreach pin $worst_pins {
  set name [get_full_name $pin]
  if {$name in $unannotated} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "port window: the worst path has nets without parasitics, driven by [lrange $bare 0 9]"
}

# Write each link's worst path of this check, where the links are given
if {[info exists ::env(FIE_FLAT_LINKS)] && $::env(FIE_FLAT_LINKS) ne ""} {
  set stream [open $out.links.new w]
  foreach {link link_patterns} $::env(FIE_FLAT_LINKS) {
    set link_worst ""
    foreach port [get_ports $link_patterns] {
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$link_worst eq "" || $slack < $link_worst} {
          set link_worst $slack
        }
      }
    }
    if {$link_worst eq ""} {
      error "port window: no timed path at $link"
    }
    puts $stream [format "link %s %.1f" $link $link_worst]
  }
  close $stream
  file rename -force $out.links.new $out.links
}

# Write the result. The file appears only when the session is complete.
set result [open $out.new w]
puts $result "design $design\nmode $mode\nage $age\ncorner $corner\ncheck $check"
puts $result "ports [join $patterns ,]"
puts $result "input netlist $netlist\ninput spef $spef"
foreach library $::env(FIE_WINDOW_LIBERTY) {
  puts $result "input liberty $library"
}
puts $result "input_ports [llength $port_names]"
puts $result "paths [llength $path_ends]"
puts $result [format "worst_ps %.2f" [sta::time_sta_ui $worst]]
puts $result "startpoint $startpoint"
puts $result "endpoint $endpoint"
close $result
file rename -force $out.new $out
puts [format "Port window: %s %s %s worst %s ps from %s to %s over %d paths" \
  $mode $corner $check [fie_timing::ps $worst] $startpoint $endpoint [llength $path_ends]]
