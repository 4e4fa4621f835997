# Flat timing of one mode and corner
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts timing_figures.tcl]

set mode $::env(FIE_FLAT_MODE)
set corner $::env(FIE_FLAT_CORNER)
set top $::env(FIE_FLAT_TOP)
set partition $::env(FIE_FLAT_PARTITION)
set instances $::env(FIE_FLAT_INSTANCES)
set out $::env(FIE_FLAT_OUT)
puts "Flat timing: $top in $mode at $corner"

# Check every input before reading any
set inputs [concat $::env(FIE_FLAT_LEF) $::env(FIE_FLAT_LIBERTY) $::env(FIE_FLAT_SDC) \
  $::env(FIE_FLAT_TOP_NETLIST) $::env(FIE_FLAT_PARTITION_NETLIST) \
  $::env(FIE_FLAT_TOP_SPEF) $::env(FIE_FLAT_PARTITION_SPEF)]
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    error "flat timing: $input is missing or empty"
  }
}

# Read the cell outlines, which OpenROAD needs to link and the router does not
foreach lef $::env(FIE_FLAT_LEF) {
  read_lef $lef
}

# Read one corner's libraries alone. With several corners loaded, a
# generated or divided clock mixes their latencies.
foreach library $::env(FIE_FLAT_LIBERTY) {
  read_liberty $library
}

# Link the top over the partition's netlist, which serves every copy. The
# hierarchy is kept for the partition's parasitics, and each copy after the
# first becomes a module of its own (fie_pipe_u_pipe1).
read_verilog $::env(FIE_FLAT_PARTITION_NETLIST)
read_verilog $::env(FIE_FLAT_TOP_NETLIST)
link_design -hier $top
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ni [list $partition ${partition}_$instance]} {
    error "flat timing: $top has no instance $instance of $partition"
  }
}

# Read the top's parasitics, then the partition's under each copy
proc read_parasitics {instances} {
  read_spef $::env(FIE_FLAT_TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(FIE_FLAT_PARTITION_SPEF)
  }
}
read_parasitics $instances

# Read the top's constraints in this mode, with the built tree
set ::FIE_MODE $mode
set ::env(FIE_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FIE_FLAT_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again. Once the constraints have asked for a clock
# arrival, the timer keeps each net's reduced model, and the port loads set
# after that would be timed on the old one.
read_parasitics $instances

# Count loaded drivers without parasitics, which a SPEF of another layout
# leaves
set unannotated [fie_timing::unannotated_drivers]

# Count register clock pins that no clock reaches
set registers [all_registers -clock_pins]
set unclocked [fie_timing::unclocked_registers]

# Measure slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# Write the worst paths and the gaps beside the figures
set paths $::env(FIE_FLAT_PATHS)
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 50 -sort_by_slack -format end -digits 1 >> $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
set gaps [open $paths a]
foreach name [lrange $unannotated 0 99] {
  puts $gaps "no parasitics: $name"
}
foreach name [lrange $unclocked 0 99] {
  puts $gaps "no clock: $name"
}
close $gaps

set result [open $out.new w]
puts $result [format "mode %s\ncorner %s\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $result "unannotated_drivers [llength $unannotated]"
puts $result "register_clock_pins [llength $registers]"
puts $result "unclocked_register_pins [llength $unclocked]"
close $result
file rename -force $out.new $out

# Write the port budgets' reference: the mean clock arrival over every
# register and the register that the constraints count from, early and late
set reference [lindex $::core_outside end]
set stream [open $::env(FIE_FLAT_OUT).reference.new w]
puts $stream [format "mean_ps %.2f" [mean_clock_arrival core_clk]]
if {[llength $::core_outside] == 4} {
  with_output_to_variable text {report_arrival -digits 3 $reference}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flat timing: no rising clock arrival at [get_full_name $reference]"
  }
  puts $stream "reference [get_full_name $reference]"
  puts $stream [format "early_ps %.2f\nlate_ps %.2f" $early $late]
}

# Clock pins on the way from the clock source to a register's clock pin,
# with their late arrivals, from the clock path of a timed path that ends
# at the register
proc clock_way {pin} {
  set cell [get_cells -of_objects $pin]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $pin]} {
      continue
    }
    set ends [find_timing_paths -to $input -path_delay max]
    if {[llength $ends] == 0} {
      continue
    }
    set clock_path [[lindex $ends 0] target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
      continue
    }
    set way [dict create]
    foreach item [$clock_path pins] {
      dict set way [get_full_name $item] [get_property $item arrival_max_rise]
    }
    if {[dict exists $way [get_full_name $pin]]} {
      return $way
    }
  }
  error "flat timing: no timed path ends at [get_full_name $cell] on the clock of [get_full_name $pin]"
}

# The clock path that a register and the reference do not share: the late
# arrival at each beyond the last pin that both clock paths pass
proc unshared_clock {pin reference} {
  set mine [clock_way $pin]
  set theirs [clock_way $reference]
  set branch ""
  set at -1.0
  dict for {name late} $mine {
    if {[dict exists $theirs $name] && $late > $at} {
      set branch $name
      set at $late
    }
  }
  if {$branch eq ""} {
    error "flat timing: [get_full_name $pin] and [get_full_name $reference] share no clock pin\
      ([dict size $mine] and [dict size $theirs] clock pins on their ways)"
  }
  list $branch [expr {[get_property $pin arrival_max_rise] - $at}] \
    [expr {[get_property $reference arrival_max_rise] - $at}]
}

# Clock pin of the register at a port path's inner end, or none where the
# path runs from port to port. The path's pins run from its end back to its
# start, and past a launching register's clock pin on into its clock path.
proc inner_clock_pin {path_end port} {
  set pins [[$path_end path] pins]
  if {[get_property $port direction] eq "input"} {
    set cell [get_cells -quiet -of_objects [lindex $pins 0]]
    if {[llength $cell] == 0} {
      return ""
    }
    set clocks [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}]
  }
  foreach pin $pins {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Clock pin of the register on a link's worst setup path that has one
proc link_register {ports} {
  set worst ""
  set found ""
  foreach port $ports {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach path_end [find_timing_paths $side $port -path_delay max -group_path_count 20 \
        -endpoint_path_count 20 -unique_paths_to_endpoint] {
      set pin [inner_clock_pin $path_end $port]
      set slack [$path_end slack]
      if {$pin ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set found $pin
      }
    }
  }
  if {$found eq ""} {
    error "flat timing: no timed path at [get_full_name [lindex $ports 0]] has a register at its inner end"
  }
  return $found
}

# Write each link's worst setup and hold, where the links are given, and
# the clock path that the register of its worst setup path through one and
# the reference do not share
if {[info exists ::env(FIE_FLAT_LINKS)] && $::env(FIE_FLAT_LINKS) ne ""} {
  foreach {link patterns} $::env(FIE_FLAT_LINKS) {
    set ports [get_ports $patterns]
    set slacks {}
    foreach delay {max min} {
      set worst ""
      foreach port $ports {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
          set slack [expr {[$path_end slack] * 1e12}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst eq ""} {
        error "flat timing: no timed path at $link ($delay)"
      }
      lappend slacks $worst
    }
    puts $stream [format "link %s %.1f %.1f" $link {*}$slacks]
    if {[llength $::core_outside] == 4} {
      set inner [link_register $ports]
      lassign [unshared_clock $inner $reference] branch own theirs
      puts $stream [format "unshared %s %s %s %.1f %.1f" $link [get_full_name $inner] $branch $own $theirs]
    }
  }
}
close $stream
file rename -force $::env(FIE_FLAT_OUT).reference.new $::env(FIE_FLAT_OUT).reference

# Write the hand-off figures where asked
if {[info exists ::env(FIE_FLAT_FIGURES)]} {
  set figures $::env(FIE_FLAT_FIGURES)
  set stream [open $figures.new w]
  puts $stream "level flat\nmode $mode\ncorner $corner"
  foreach {kind names} [list netlist [list $::env(FIE_FLAT_TOP_NETLIST) $::env(FIE_FLAT_PARTITION_NETLIST)] \
      spef [list $::env(FIE_FLAT_TOP_SPEF) $::env(FIE_FLAT_PARTITION_SPEF)] sdc [list $::env(FIE_FLAT_SDC)] \
      library $::env(FIE_FLAT_LIBERTY)] {
    foreach name $names {
      puts $stream "input $kind $name"
    }
  }
  close $stream
  fie_timing::write_figures $figures.new
  file rename -force $figures.new $figures
}
puts [format "Flat timing: %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d unannotated, %d unclocked" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated] [llength $unclocked]]
