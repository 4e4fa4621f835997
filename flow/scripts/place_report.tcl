# Placement figures and database
set block [ord::get_db_block]

proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
      if {[string match $::env(FIE_SLVT_PATTERN) [$master getName]]} {
        incr slvt
      }
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Repair setup under ideal clocks, then legalize again. The barred cells are
# not kept in the database, so they are barred again here.
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(FIE_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement
  check_placement
}

# Give spare slack back to higher thresholds where SLVT is over its share
set slvt [slvt_share $block]
if {$slvt > $::env(FIE_SLVT_MAX_PCT)} {
  puts [format "Placed: SLVT at %.1f%%, over %s%%; recovering" $slvt $::env(FIE_SLVT_MAX_PCT)]
  repair_timing -recover_power 100
  detailed_placement
  check_placement
}

set dbu [$block getDefUnits]
lassign $::env(FIE_SCAN_MAP) plain_prefix scan_prefix

# Count cells by kind
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match "${scan_prefix}*" $name] || [string match "DFF*" $name]} {
    incr flops
  }
}
# Walk the scan enable tree from its port
proc is_repeater {master} {
  foreach pattern [concat $::env(FIE_BUFFER_PATTERN) $::env(FIE_INVERTER_PATTERN)] {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "${scan_prefix}*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set pending [list [list [[$block findBTerm $::env(FIE_SCAN_ENABLE)] getNet] 0]]
set enable_pins 0
set enable_fanout 0
set enable_depth 0
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set enable_fanout [expr {max($enable_fanout, [llength $loads])}]
  set enable_depth [expr {max($enable_depth, $depth)}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enable_pins
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}
if {$enable_pins < $scan_flops} {
  error "place: the scan enable reaches $enable_pins SE pins of $scan_flops scan flops"
}

# Check that every supply shape is joined
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net has unconnected shapes or pins"
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die [$block getDieArea]

# Time the slow corner with placement parasitics
estimate_parasitics -placement
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

set lines [list \
  [format "die_um %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  "cells $cells" \
  "flops $flops" \
  [format "slvt_pct %.1f" [slvt_share $block]] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  [format "setup_wns_ps %.1f" $setup] \
  [format "setup_tns_ps %.1f" $tns] \
  "scan_enable_depth $enable_depth" \
  "scan_enable_max_fanout $enable_fanout"]
set report [open $::env(FIE_BUILD)/place_report.txt w]
foreach line $lines {
  puts "Placed: $line"
  puts $report $line
}
close $report

# Keep the worst paths and the endpoints behind them
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(FIE_BUILD)/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $::env(FIE_BUILD)/place_paths.txt

write_def $::env(FIE_BUILD)/placed.def
