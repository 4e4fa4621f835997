# Clock wire length by layer
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FIE_GRADE_DIR)/grade.tcl
if {[info exists ::env(FIE_TRUNK_LAYERS)]} {
  set trunk_layers $::env(FIE_TRUNK_LAYERS)
} else {
  set trunk_layers [dict get $grade_trunk_layers $::env(DESIGN_NAME)]
}
puts "Clock wires: [$block getName], trunk of $::env(FIE_TRUNK_CLOCK) on [join $trunk_layers -]"

proc is_repeater {inst} {
  foreach pattern [concat $::env(FIE_BUFFER_PATTERN) $::env(FIE_INVERTER_PATTERN)] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_gate {inst} {
  foreach pattern $::env(FIE_CLOCK_GATE_PATTERN) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Add up the routed segments of a net by layer, leaving out vias and patches
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} {
      continue
    }
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max($width, $height) - min($width, $height)}]
  }
  return $lengths
}

# Walk from the clock pin through buffers to the first gating level. A net
# belongs to the trunk while it reaches only buffers, clock gates and blocks;
# a net that reaches a register or macro clock pin is a leaf net.
set port [$block findBTerm $::env(FIE_TRUNK_CLOCK)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock wires: no net on the port $::env(FIE_TRUNK_CLOCK)"
}
set trunk {}
set pending [list [$port getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set next {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    } elseif {![is_gate $inst] && [[$inst getMaster] getName] ni $::env(FIE_TRUNK_BLOCKS)} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend trunk $net
    lappend pending {*}$next
  }
}

set trunk_names [lmap net $trunk {$net getName}]

# Check the walk against every block clock pin and gate of the first level,
# found backwards through repeaters to the port. A net that also clocks a
# register ends the walk early, and would leave such a sink off the trunk.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set port_net [[$port getNet] getName]
set first_level 0
set blocks 0
set blocks_reached 0
set missed {}
foreach inst [$block getInsts] {
  set is_block [expr {[[$inst getMaster] getName] in $::env(FIE_TRUNK_BLOCKS)}]
  incr blocks $is_block
  if {!$is_block && ![is_gate $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set chain {}
    for {set step 0} {$step < 100} {incr step} {
      lappend chain [$net getName]
      if {[$net getName] eq $port_net} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![is_repeater [$driver getInst]]} {
        set chain {}
        break
      }
      set net ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [$input getNet]
        }
      }
      if {$net eq ""} {
        set chain {}
        break
      }
    }
    if {[llength $chain] == 0 || [lindex $chain end] ne $port_net} {
      continue
    }
    incr first_level
    incr blocks_reached $is_block
    foreach name $chain {
      if {$name ni $trunk_names} {
        lappend missed "[$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
}

# Sum the trunk and every other clock net by layer
set sums [dict create trunk {} other {}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getName] ni $trunk_names} {
    continue
  }
  set part [expr {[$net getName] in $trunk_names ? "trunk" : "other"}]
  dict for {layer length} [wire_by_layer $net] {
    dict set sums $part $layer [expr {[dict exists $sums $part $layer] ? [dict get $sums $part $layer] + $length : $length}]
  }
}

if {[info exists ::env(FIE_CLOCK_WIRES_OUT)]} {
  set report_file $::env(FIE_CLOCK_WIRES_OUT)
} else {
  set report_file $::env(FIE_BUILD)/clock_wires.txt
}
set report [open $report_file w]
puts $report [format "%-8s %12s %12s" layer trunk_um other_clock_um]
set layers [lsort -dictionary -unique [concat [dict keys [dict get $sums trunk]] [dict keys [dict get $sums other]]]]
set trunk_total 0.0
set assigned 0.0
foreach layer $layers {
  set trunk_length [expr {[dict exists $sums trunk $layer] ? double([dict get $sums trunk $layer]) / $dbu : 0.0}]
  set other_length [expr {[dict exists $sums other $layer] ? double([dict get $sums other $layer]) / $dbu : 0.0}]
  set trunk_total [expr {$trunk_total + $trunk_length}]
  if {$layer in $trunk_layers} {
    set assigned [expr {$assigned + $trunk_length}]
  }
  puts $report [format "%-8s %12.1f %12.1f" $layer $trunk_length $other_length]
}
if {$trunk_total <= 0} {
  close $report
  error "clock wires: the trunk of $::env(FIE_TRUNK_CLOCK) has no routed wire"
}
set share [expr {100.0 * $assigned / $trunk_total}]
set verdict [expr {$share >= $::env(FIE_TRUNK_SHARE_PCT) ? "PASS" : "FAIL"}]
set lines [list \
  "trunk_nets [llength $trunk]" \
  "first_level_sinks $first_level" \
  "first_level_sinks_off_trunk [llength $missed]" \
  "blocks_on_trunk $blocks_reached of $blocks" \
  [format "trunk_um %.1f" $trunk_total] \
  [format "trunk_on_%s_pct %.1f" [join $trunk_layers _] $share] \
  "trunk_layers $verdict (at least $::env(FIE_TRUNK_SHARE_PCT) %)"]
foreach line $lines {
  puts $report $line
  puts "Clock wires: $line"
}
foreach name [lrange $missed 0 19] {
  puts $report "off_trunk $name"
}
close $report
if {[llength $missed] > 0 || $blocks_reached != $blocks || $first_level == 0} {
  error "clock wires: [llength $missed] first-level sinks off the trunk, $blocks_reached of $blocks blocks reached"
}
if {$verdict ne "PASS"} {
  error "clock wires: [format %.1f $share] % of the trunk on [join $trunk_layers -], under $::env(FIE_TRUNK_SHARE_PCT) %"
}
