# Stage figures
proc scene_slack {name side} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    }
  }
  error "stage report: no scene $name"
}

# Write the figures of a saved stage to FIE_BUILD/STAGE_report.txt, with
# its worst paths beside them
proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Count cells and area
  set cells 0
  set clock_cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE"} {
      incr cells
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          incr clock_cells
          break
        }
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  # Measure the late clock arrival and slew at the register clock pins
  set arrivals {}
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} {
      lappend arrivals $time
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  set arrivals [lsort -real $arrivals]

  # Find the worst slew anywhere in the clock network
  set network_slew 0.0
  set network_pin none
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin_slew [get_property [get_pins $name] slew_max]
      if {$pin_slew ne "" && $pin_slew > $network_slew} {
        set network_slew $pin_slew
        set network_pin $name
      }
    }
  }
  set count [llength $arrivals]

  set lines [list \
    "stage $stage" \
    "cells $cells" \
    "clock_cells $clock_cells" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "setup_wns_ps %.1f" [scene_slack slow max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_wns_slow_ps %.1f" [scene_slack slow min]] \
    [format "hold_wns_fast_ps %.1f" [scene_slack fast min]] \
    [format "clock_arrival_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / $count}]] \
    [format "clock_arrival_ps %.1f %.1f %.1f %.1f" [lindex $arrivals 0] \
      [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end]] \
    [format "clock_slew_ps %.1f" $slew] \
    [format "clock_network_slew_ps %.1f" $network_slew] \
    "clock_network_slew_pin $network_pin"]
  set report [open $::env(FIE_BUILD)/${stage}_report.txt w]
  foreach line $lines {
    puts "Report: $line"
    puts $report $line
  }
  puts $report "# clock_arrival_ps: least, 5th and 95th percentile and greatest late arrival, slow corner"
  puts $report "# clock_slew_ps: at register clock pins; clock_network_slew_ps: at any pin of a clock net"
  close $report

  set paths $::env(FIE_BUILD)/${stage}_paths.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

  # Stop a clock tree whose slew breaks the clock limit anywhere before it
  # is routed, since sign-off reads clock tree pins against the signal limit.
  # Global route's estimate reads clock nets about a tenth slower than the
  # routed extraction (83.0 against 74.5 ps at release 1.1), so that stage
  # only reports.
  source $::env(FIE_GRADE_DIR)/grade.tcl
  if {$stage eq "4_cts" && $network_slew > $grade_clock_transition_ps} {
    error [format "stage report: clock slew %.1f ps at %s over the clock limit of %s ps" \
      $network_slew $network_pin $grade_clock_transition_ps]
  }
}
