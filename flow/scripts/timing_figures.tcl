# Timing figures and worst paths

namespace eval fie_timing {
  variable sram_cells {fakeram_256x64}
}

proc fie_timing::ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc fie_timing::is_sram {instance} {
  variable sram_cells
  if {$instance eq ""} {
    return 0
  }
  expr {[get_property $instance ref_name] in $sram_cells}
}

proc fie_timing::pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_cells -quiet -of_objects $pin
}

# A pin is on an SRAM when its own cell or any cell on its net is one
proc fie_timing::touches_sram {pin} {
  if {[is_sram [pin_instance $pin]]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {![get_property $other is_hierarchical] && [is_sram [pin_instance $other]]} {
      return 1
    }
  }
  return 0
}

proc fie_timing::path_on_sram {path_end} {
  foreach point [$path_end points] {
    if {[is_sram [pin_instance [$point pin]]]} {
      return 1
    }
  }
  return 0
}

# Count loaded drivers without parasitics. Unused outputs and cells without
# inputs (ties) carry no timing and are left out.
proc fie_timing::unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
      if {[llength $driver] == 0} {
        lappend unannotated $name
        continue
      }
    } elseif {[llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] == 0} {
      continue
    }
    # An unconnected output gives the name NULL, not an empty list
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend unannotated $name
        break
      }
    }
  }
  return $unannotated
}

proc fie_timing::unclocked_registers {} {
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}

# Worst pin of each design rule, from the checker's own table
proc fie_timing::design_rule_lines {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -digits 2}
  set lines {}
  foreach {check key} {"max slew" slew "max capacitance" cap "max fanout" fanout} {
    set at [string first "$check\n" $text]
    if {$at < 0} {
      error "timing figures: the design rule report has no $check section"
    }
    set found 0
    foreach line [lrange [split [string range $text $at end] \n] 1 end] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "timing figures: no pin under the $check section of the design rule report"
    }
    set object [get_pins -quiet $pin]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $pin]
    }
    if {[llength $object] != 1} {
      error "timing figures: the $check report names $pin, which is no pin or port"
    }
    set sram [touches_sram $object]
    lappend lines "${key}_pin $pin" "${key}_value $value" "${key}_limit $limit" "${key}_slack $slack" "${key}_sram $sram"
  }
  return $lines
}

# Any failing endpoint whose worst path runs through an SRAM
proc fie_timing::failing_on_sram {delay} {
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[path_on_sram $path_end]} {
      return 1
    }
  }
  return 0
}

proc fie_timing::worst_on_sram {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "timing figures: no $delay path is timed"
  }
  path_on_sram $path_end
}

proc fie_timing::write_figures {file} {
  set unannotated [unannotated_drivers]
  set registers [all_registers -clock_pins]
  set unclocked [unclocked_registers]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  set lines [list \
    [format "setup_wns_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    "setup_failing $setup_failing" \
    "setup_wns_sram [worst_on_sram max]" \
    "setup_failing_sram [expr {$setup_failing > 0 ? [failing_on_sram max] : 0}]" \
    [format "hold_wns_ps %.1f" [sta::worst_slack -min]] \
    [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]] \
    "hold_failing $hold_failing" \
    "hold_wns_sram [worst_on_sram min]" \
    "hold_failing_sram [expr {$hold_failing > 0 ? [failing_on_sram min] : 0}]"]
  lappend lines {*}[design_rule_lines]
  lappend lines "unannotated_drivers [llength $unannotated]" \
    "register_clock_pins [llength $registers]" \
    "unclocked_register_pins [llength $unclocked]"
  foreach name [lrange $unannotated 0 49] {
    lappend lines "unannotated $name"
  }
  foreach name [lrange $unclocked 0 49] {
    lappend lines "unclocked $name"
  }
  set stream [open $file a]
  puts $stream [join $lines \n]
  close $stream
}

# Launch arrival at the start point's clock pin, or at the port
proc fie_timing::launch_arrival {path_end delay} {
  set start [$path_end startpoint]
  if {[get_property $start is_port]} {
    return [list [ps [[lindex [$path_end points] 0] arrival]] port]
  }
  set clock_pins [get_pins -quiet -of_objects [pin_instance $start] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] == 0} {
    # Macros mark their clock pin as a clock, not as a register clock
    set clock_pins [get_pins -quiet -of_objects [pin_instance $start] -filter "is_clock == 1 && direction == input"]
  }
  if {[llength $clock_pins] == 0} {
    return [list - none]
  }
  set clock_pin [lindex $clock_pins 0]
  set side [expr {$delay eq "max" ? "max" : "min"}]
  return [list [format %.1f [get_property $clock_pin arrival_${side}_rise]] [get_full_name $clock_pin]]
}

# One path: its ends, the cells and wires between them and the clock arrivals.
# Consecutive points on one cell form that cell's arc, so an adder's carry and
# sum outputs count as one cell.
proc fie_timing::path_lines {kind rank path_end delay} {
  set points [$path_end points]
  set groups {}
  set group {}
  set owner "-"
  foreach point $points {
    set pin [$point pin]
    set instance [pin_instance $pin]
    set name [expr {$instance eq "" ? "port:[get_full_name $pin]" : [get_full_name $instance]}]
    if {$name ne $owner && [llength $group] > 0} {
      lappend groups $group
      set group {}
    }
    set owner $name
    lappend group [list $pin [sta::time_sta_ui [$point arrival]] $instance]
  }
  lappend groups $group

  lassign [launch_arrival $path_end $delay] launch launch_pin
  set depth 0
  set cell_worst -1
  set cell_name -
  set wire_worst -1
  set wire_name -
  set previous ""
  foreach group $groups {
    lassign [lindex $group 0] first_pin first_time instance
    lassign [lindex $group end] last_pin last_time
    if {$previous ne ""} {
      set wire [expr {$first_time - $previous}]
      if {$wire > $wire_worst} {
        set wire_worst $wire
        set wire_name [get_full_name [get_nets -of_objects $first_pin]]
      }
    }
    if {$instance ne ""} {
      if {[get_property $first_pin direction] eq "input" && [llength $group] > 1} {
        incr depth
        set cell [expr {$last_time - $first_time}]
      } elseif {$previous eq "" && $launch ne "-"} {
        set cell [expr {$last_time - $launch}]
      } else {
        set cell -1
      }
      if {$cell > $cell_worst} {
        set cell_worst $cell
        set cell_name "[get_full_name $instance] [get_property $instance ref_name]"
      }
    }
    set previous $last_time
  }

  set lines [list "path $kind $rank"]
  lappend lines "slack_ps [ps [$path_end slack]]"
  lappend lines "start [get_full_name [$path_end startpoint]]"
  lappend lines "end [get_full_name [$path_end endpoint]]"
  lappend lines "group [$path_end path_group_name]"
  lappend lines "depth $depth"
  lappend lines [format "cell_delay_ps %.1f %s" $cell_worst $cell_name]
  lappend lines [format "wire_delay_ps %.1f %s" $wire_worst $wire_name]
  lappend lines "launch_ps $launch $launch_pin"
  lappend lines "capture_ps [ps [$path_end target_clk_arrival]] [get_name [$path_end target_clk]]"
  lappend lines "sram [path_on_sram $path_end]"
  lappend lines "end_path"
  return $lines
}

proc fie_timing::write_paths {file count {through {}}} {
  set lines {}
  foreach {kind delay} {setup max hold min} {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
      lappend lines {*}[path_lines $kind [incr rank] $path_end $delay]
    }
    if {$rank == 0} {
      lappend lines "none $kind"
    }
  }

  # Paths from given ports, such as the scan enable in shift
  foreach port $through {
    foreach {kind delay} {setup max hold min} {
      set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path_end eq ""} {
        lappend lines "none ${port}_$kind"
      } else {
        lappend lines {*}[path_lines ${port}_$kind 1 $path_end $delay]
      }
    }
  }
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
}
