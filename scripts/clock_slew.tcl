# Clock slew of one scope, mode and corner
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts timing_figures.tcl]

set scope $::env(FIE_SLEW_SCOPE)
set mode $::env(FIE_SLEW_MODE)
set corner $::env(FIE_SLEW_CORNER)
set design $::env(FIE_SLEW_DESIGN)
set netlists $::env(FIE_SLEW_NETLISTS)
set spef $::env(FIE_SLEW_SPEF)
set out $::env(FIE_SLEW_OUT)
set instances [expr {[info exists ::env(FIE_SLEW_INSTANCES)] ? $::env(FIE_SLEW_INSTANCES) : {}}]
set age [expr {[string match *_fresh $mode] ? "fresh" : "aged"}]
puts "Clock slew: $scope ($design) in $mode at $corner"

# Take the limit as given, in ps
set limit $::env(FIE_SLEW_LIMIT_PS)
if {![string is double -strict $limit] || $limit <= 0} {
  error "clock slew: the limit '$limit' is no positive number of ps"
}

# Check every input before reading any
set inputs [concat $::env(FIE_SLEW_LEF) $::env(FIE_SLEW_LIBERTY) $::env(FIE_SLEW_SDC) $netlists $spef]
if {[llength $instances] > 0} {
  lappend inputs $::env(FIE_SLEW_PARTITION_SPEF)
}
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    error "clock slew: $input is missing or empty"
  }
}

# Read the cell outlines and one corner's libraries
foreach lef $::env(FIE_SLEW_LEF) {
  read_lef $lef
}
foreach library $::env(FIE_SLEW_LIBERTY) {
  read_liberty $library
}

# Link the design. A partition netlist given beside the top serves each of
# its instances, as in flat timing.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $design
if {[llength $instances] > 0} {
  set partition $::env(FIE_SLEW_PARTITION)
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ni [list $partition ${partition}_$instance]} {
      error "clock slew: $design has no instance $instance of $partition"
    }
  }
}

# Read the top's parasitics, then the partition's under each instance. A
# line that the reader skips, such as a net that the netlist lacks, fails
# the session, since the clock nets would then be timed without their wires.
proc read_parasitics {spef instances} {
  set reads [list [list read_spef $spef]]
  foreach instance $instances {
    lappend reads [list read_spef -path $instance $::env(FIE_SLEW_PARTITION_SPEF)]
  }
  foreach command $reads {
    with_output_to_variable text {{*}$command}
    puts -nonewline $text
    if {[regexp -line {^\[(WARNING|ERROR)[^\]]*\].*$} $text line]} {
      error "clock slew: [lindex $command end] does not fit the netlist: $line"
    }
  }
}
read_parasitics $spef $instances

# Read the mode's constraints on the built tree
set ::FIE_MODE $mode
set ::env(FIE_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FIE_SLEW_SDC)
set sources {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
    lappend sources {*}[get_property $clock sources]
  }
}
if {[llength $sources] == 0} {
  error "clock slew: the constraints define no clock with a source"
}

# Read the parasitics again, since the constraints asked for clock arrivals
# before the port loads were set
read_parasitics $spef $instances

# Collect the clock network: every leaf pin from the clock sources through
# buffers, inverters and clock gates to the register, SRAM and pipe clock pins
set network {}
foreach pin [get_fanout -from $sources -flat] {
  if {[get_property $pin is_port] || ![get_property $pin is_hierarchical]} {
    dict set network [get_full_name $pin] $pin
  }
}
puts "Clock slew: [dict size $network] pins reached from [llength $sources] clock sources"

# Walk the same nets pin by pin. A hierarchical pin leads to the net inside
# its module, which carries the port's name in these netlists.
proc clock_walk {sources} {
  set pins {}
  set sinks {}
  set pending {}
  set seen {}
  foreach source $sources {
    dict set pins [get_full_name $source] $source
    lappend pending [get_nets -of_objects $source]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[get_property $pin is_hierarchical]} {
        lappend pending [get_nets -quiet -of_objects $pin] [get_nets -quiet $name]
        continue
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      dict set pins $name $pin
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -quiet -of_objects $cell]
      if {[llength $master] != 1} {
        continue
      }
      set repeater [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
      set gate [expr {[get_property $master is_clock_gate] && [get_property $pin is_clock]}]
      if {$repeater || $gate} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict set pins [get_full_name $output] $output
          lappend pending [get_nets -quiet -of_objects $output]
        }
      } else {
        lappend sinks $name
      }
    }
  }
  return [list $pins $sinks]
}
lassign [clock_walk $sources] walked sinks
set missed {}
set extra {}
foreach name [dict keys $network] {
  if {![dict exists $walked $name]} {
    lappend extra $name
  }
}
foreach name [dict keys $walked] {
  if {![dict exists $network $name]} {
    lappend missed $name
  }
}
puts "Clock slew: the walk pin by pin finds [dict size $walked] pins"
if {[llength $missed] + [llength $extra] > 0} {
  error "clock slew: the fanout and the walk disagree: [llength $extra] pins only in the fanout\
    ([lrange $extra 0 4]), [llength $missed] only in the walk ([lrange $missed 0 4])"
}
if {[dict size $network] == 0} {
  error "clock slew: no pin on a clock net"
}

# Check that every sink is a clock pin of a register, SRAM or pipe
set drivers {}
dict for {name pin} $network {
  if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
    lappend drivers $name
  }
}
set strays {}
foreach name $sinks {
  set pin [dict get $network $name]
  if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
    lappend strays $name
  }
}
if {[llength $sinks] == 0} {
  error "clock slew: the clock nets reach no register, SRAM or pipe clock pin"
}
if {[llength $strays] > 0} {
  error "clock slew: the clock nets reach [llength $strays] pins that are no clock pins ([lrange $strays 0 4])"
}

# Fail on a clock net without parasitics, which a SPEF of another layout leaves
set bare {}
foreach name [fie_timing::unannotated_drivers] {
  if {$name in $drivers} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "clock slew: [llength $bare] clock nets have no parasitics, driven by [lrange $bare 0 9]"
}

# Read the slew at every pin, the worse of rise and fall
set worst -1.0
set worst_pin ""
set over {}
dict for {name pin} $network {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
set over [lsort -real -decreasing -index 1 $over]

# Read the clock latency of the scope's registers, late and early, as flat
# timing's reference counts it: clock pins of registers only, with SRAMs,
# partitions and clock gates left out. The balance pads are the cells whose
# names the clock balance gives them.
set late_sum 0.0
set early_sum 0.0
set latest -1.0
set latest_pin ""
set registers 0
foreach name $sinks {
  set pin [dict get $network $name]
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set master [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {[llength $master] != 1 || [get_property $master is_memory]
      || [string match fakeram* [get_name $master]] || [string match fie_pipe* [get_name $master]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "clock slew: $name has no clock arrival"
  }
  set late_sum [expr {$late_sum + $late}]
  set early_sum [expr {$early_sum + $early}]
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  incr registers
}
if {$registers == 0} {
  error "clock slew: no register clock pin with an arrival"
}
set pads 0
foreach name $drivers {
  set pin [dict get $network $name]
  if {[get_property $pin is_port]} {
    continue
  }
  set leaf [lindex [split [get_name [get_cells -of_objects $pin]] .] end]
  if {[regexp {_pad_\d+_\d+$|_port_pad_\d+$|^clock_block_pad_} $leaf]} {
    incr pads
  }
}

# Write the result. The file appears only when the session is complete.
set result [open $out.new w]
puts $result "scope $scope\ndesign $design\nmode $mode\nage $age\ncorner $corner"
puts $result [format "limit_ps %g" $limit]
foreach netlist $netlists {
  puts $result "input netlist $netlist"
}
puts $result "input spef $spef"
if {[llength $instances] > 0} {
  puts $result "input spef $::env(FIE_SLEW_PARTITION_SPEF)"
}
puts $result "clock_sources [llength $sources]"
puts $result "clock_nets [llength $drivers]"
puts $result "clock_pins [dict size $network]"
puts $result "clock_sinks [llength $sinks]"
puts $result "unannotated_clock_nets [llength $bare]"
puts $result [format "worst_ps %.1f" $worst]
puts $result "worst_pin $worst_pin"
puts $result "latency_registers $registers"
puts $result [format "latency_late_mean_ps %.1f\nlatency_early_mean_ps %.1f\nlatency_latest_ps %.1f" \
  [expr {$late_sum / $registers}] [expr {$early_sum / $registers}] $latest]
puts $result "latency_latest_pin $latest_pin"
puts $result "balance_pads $pads"
puts $result "over_limit [llength $over]"
foreach item $over {
  puts $result [format "over %s %.1f" {*}$item]
}
close $result
file rename -force $out.new $out
puts [format "Clock slew: %d registers, mean latency %.1f ps late and %.1f ps early, latest %.1f ps, %d balance pads" \
  $registers [expr {$late_sum / $registers}] [expr {$early_sum / $registers}] $latest $pads]
puts [format "Clock slew: %s %s %s worst %.1f ps at %s, %d of %d pins over %g ps" \
  $scope $mode $corner $worst $worst_pin [llength $over] [dict size $network] $limit]
