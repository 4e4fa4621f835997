# Gated branch balance
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(FIE_CLOCK_PAD_BUFFER)]
if {$pad_master eq "NULL"} {
  error "clock balance: no cell $::env(FIE_CLOCK_PAD_BUFFER)"
}

proc is_buffer {inst} {
  foreach pattern $::env(FIE_BUFFER_PATTERN) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a branch root's output through buffers to the register clock pins
proc branch_sinks {root} {
  set sinks {}
  set pending [list [[pin_of $root 1] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[pin_of $inst 1] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Mean late clock arrival of a branch's registers
proc branch_arrival {root} {
  set times {}
  foreach name [branch_sinks $root] {
    set time [get_property [get_pins $name] arrival_max_rise]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Put count buffers on an instance's input or output pin, beside the
# instance, and return the nets between them
proc pad_pin {inst output count name master} {
  set iterm [pin_of $inst $output]
  if {!$output && [$inst findITerm $::env(FIE_CLOCK_GATE_PIN)] ne "NULL"} {
    set iterm [$inst findITerm $::env(FIE_CLOCK_GATE_PIN)]
  }
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create [ord::get_db_block] $master ${name}_$index]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $pad
    }
    set pad_net [odb::dbNet_create [ord::get_db_block] ${name}_${index}_net]
    $pad_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pad_net
    [pin_of $pad [expr {!$output}]] connect $pad_net
    [pin_of $pad $output] connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    lappend nets [$pad_net getName]
    set net $pad_net
  }
  return $nets
}

# Tell a gate whose branch reaches macro clock pins only, through the
# buffers and inverters that the tree builder puts in front of a macro
proc clocks_macros_only {root} {
  set found 0
  set pending [list [[pin_of $root 1] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set found 1
      } elseif {[is_buffer $inst] || [matches_pattern $inst $::env(FIE_INVERTER_PATTERN)]} {
        lappend pending [[pin_of $inst 1] getNet]
      } else {
        return 0
      }
    }
  }
  return $found
}

proc matches_pattern {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Branch roots: the clock gates and the leaf buffers of ungated registers
# that the trunk drives, and no gate of another clock. A gate of macros only
# is left early, since the macros' read paths take the time.
set roots {}
foreach inst [$block getInsts] {
  set gate 0
  foreach pattern $::env(FIE_CLOCK_GATE_PATTERN) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set gate 1
    }
  }
  if {!$gate && ![string match clock_registers_* [$inst getName]]} {
    continue
  }
  if {!$gate} {
    lappend roots $inst
    continue
  }
  set clock_net [[$inst findITerm $::env(FIE_CLOCK_GATE_PIN)] getNet]
  if {$clock_net eq "NULL" || ![string match clock_* [$clock_net getName]]} {
    continue
  }
  if {[clocks_macros_only $inst]} {
    puts "Clock balance: [$inst getName] clocks macros only and stays unpadded"
    continue
  }
  lappend roots $inst
}

# Hardened blocks count with the latency inside them
set feeds {}
foreach inst [$block getInsts] {
  if {[string match clock_block_* [$inst getName]] && ![string match clock_block_feed_* [$inst getName]]} {
    set pin [pin_of $inst 1]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend feeds [list $inst "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

proc measure {roots feeds} {
  estimate_parasitics -placement
  set arrivals {}
  foreach root $roots {
    set time [branch_arrival $root]
    if {$time ne ""} {
      lappend arrivals [list $root $time]
    }
  }
  foreach feed $feeds {
    lassign $feed inst pin
    lappend arrivals [list $inst [expr {[get_property [get_pins $pin] arrival_max_rise] + $::env(FIE_BLOCK_LATENCY_PS)}] block]
  }
  return $arrivals
}

# Delay the early branches toward the latest one in a few rounds, since a
# pad's delay depends on its load and place. The target stays that of the
# first round, or branches that a pad took past it would raise it each round.
set tolerance $::env(FIE_CLOCK_BALANCE_PS)
set step $::env(FIE_CLOCK_PAD_PS)
set arrivals [measure $roots $feeds]
set target [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]

# Name the latest branches, which set the target
foreach entry [lrange [lsort -real -decreasing -index 1 $arrivals] 0 4] {
  puts [format "Clock balance: %s at %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
}

# Where blocks come last, delay the whole tree below the root by a chain
# of buffers first, rather than every branch by its own pads
if {[llength $feeds] > 0} {
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {expr {[llength $entry] == 2 ? [lindex $entry 1] : 0}}]]
  set count [expr {int(floor(($target - $latest) / $step))}]
  if {$count > 0} {
    set nets [pad_pin [$block findInst clock_trunk] 0 $count clock_delay $pad_master]
    if {[info exists ::env(FIE_NET_LAYERS_TCL)] && $::env(FIE_NET_LAYERS_TCL) ne ""} {
      source $::env(FIE_GRADE_DIR)/grade.tcl
      source $::env(FIE_NET_LAYERS_TCL)
      route_nets_on $nets [dict get $grade_trunk_layers $::env(DESIGN_NAME)]
    }
    detailed_placement
    set arrivals [measure $roots $feeds]
  }
  puts [format "Clock balance: blocks at %.1f ps, gated branches at most %.1f ps, %d buffers ahead of the trunk" \
    $target $latest $count]
}

# Branches aimed before the target (FIE_CLOCK_BRANCH_EARLY_PS, pairs of a
# gate name pattern and ps)
set branch_early {}
if {[info exists ::env(FIE_CLOCK_BRANCH_EARLY_PS)]} {
  set branch_early $::env(FIE_CLOCK_BRANCH_EARLY_PS)
}

set trunk_pad_nets {}
for {set round 0} {$round < $::env(FIE_CLOCK_BALANCE_ROUNDS)} {incr round} {
  set times [lmap entry $arrivals {lindex $entry 1}]
  set padded 0
  set pads 0
  foreach entry $arrivals {
    lassign $entry inst time kind
    set aim $target
    foreach {pattern early} $branch_early {
      if {[string match $pattern [$inst getName]]} {
        set aim [expr {$target - $early}]
        break
      }
    }
    set count [expr {int(floor(($aim - $time) / $step + 0.5))}]
    if {$aim - $time <= $tolerance || $count <= 0} {
      continue
    }
    set name "[regsub -all {[][\\]} [$inst getName] {_}]_pad_$round"
    if {$kind eq "block" || $::env(FIE_CLOCK_PAD_SIDE) eq "input"} {
      lappend trunk_pad_nets {*}[pad_pin $inst 0 $count $name $pad_master]
    } else {
      pad_pin $inst 1 $count $name $pad_master
    }
    incr padded
    incr pads $count
  }
  puts [format "Clock balance: round %d, branches %.1f to %.1f ps for %.1f, %d padded with %d buffers" \
    $round [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target $padded $pads]
  if {$padded == 0} {
    break
  }
  detailed_placement
  set arrivals [measure $roots $feeds]
}

# Hold the nets between the pads above gates and blocks to the trunk layers,
# since the trunk runs through them to the first gating level
if {[llength $trunk_pad_nets] > 0 && [info exists ::env(FIE_NET_LAYERS_TCL)] && $::env(FIE_NET_LAYERS_TCL) ne ""} {
  source $::env(FIE_GRADE_DIR)/grade.tcl
  source $::env(FIE_NET_LAYERS_TCL)
  route_nets_on $trunk_pad_nets [dict get $grade_trunk_layers $::env(DESIGN_NAME)]
}

# Port registers near the mean
# Port budgets count from the mean clock arrival of the registers, and
# sign-off holds the registers on port paths within a window around it, so
# delay the leaf drivers whose port registers come early up to the mean.
# Drivers of registers that only capture from inputs aim a little later,
# inside the window, since the derates take from the input budget what the
# clock gains in latency.
# Which registers face ports is found through the timing graph, since a
# port register can lie several gates from its pin.
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

if {[info exists ::env(FIE_PORT_SKEW_PORTS)] && $::env(FIE_PORT_SKEW_PORTS) ne ""} {
  estimate_parasitics -placement
  set times {}
  foreach pin [all_registers -clock [get_clocks $::env(FIE_TRUNK_CLOCK)] -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$time ne "" && $inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # Collect the registers that a port reaches or that reach a port
  set inputs {}
  set outputs {}
  foreach pattern $::env(FIE_PORT_SKEW_PORTS) {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set capturing [get_fanout -from $inputs -endpoints_only -only_cells -flat]

  # Aim of each capturing register after the mean, by the first pattern of
  # FIE_PORT_CAPTURE_LATE_PS (pairs of a port pattern and ps) that one of
  # its inputs matches
  set capture_aims {}
  foreach {pattern aim} $::env(FIE_PORT_CAPTURE_LATE_PS) {
    set pattern_inputs [lmap port $inputs {expr {[string match $pattern [get_full_name $port]] ? $port : [continue]}}]
    if {[llength $pattern_inputs] == 0} {
      continue
    }
    foreach cell [get_fanout -from $pattern_inputs -endpoints_only -only_cells -flat] {
      if {![dict exists $capture_aims [get_full_name $cell]]} {
        dict set capture_aims [get_full_name $cell] $aim
      }
    }
  }
  set launching [get_fanin -to $outputs -startpoints_only -only_cells -flat]
  set launch_names [lmap cell $launching {get_full_name $cell}]
  set cells [concat $capturing $launching]

  # Group them by the driver of their clock pin
  set drivers {}
  set launch_drivers {}
  set driver_aims {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }

    # Skip clock gates, whose enables also face ports but whose clock
    # comes early by design
    set gate 0
    foreach pattern $::env(FIE_CLOCK_GATE_PATTERN) {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set clock_pin [clock_pin_of $inst]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    dict lappend drivers [$driver getName] $clock_pin
    if {[get_full_name $cell] in $launch_names} {
      dict set launch_drivers [$driver getName] 1
    }
    if {[dict exists $capture_aims [get_full_name $cell]]} {
      set aim [dict get $capture_aims [get_full_name $cell]]
      if {![dict exists $driver_aims [$driver getName]] || $aim < [dict get $driver_aims [$driver getName]]} {
        dict set driver_aims [$driver getName] $aim
      }
    }
  }

  # Pad each driver whose port registers come early, once
  set padded 0
  set pads 0
  set early 0.0
  set late 0.0
  set driver_times {}
  dict for {name clock_pins} $drivers {
    set driver [$block findInst $name]
    set time [expr {[tcl::mathop::+ {*}[lmap clock_pin $clock_pins {pin_arrival $clock_pin}]] / [llength $clock_pins]}]
    set early [expr {max($early, $mean - $time)}]
    set late [expr {max($late, $time - $mean)}]
    lappend driver_times [list $name $time]
    set target $mean
    if {![dict exists $launch_drivers $name] && [dict exists $driver_aims $name]} {
      set target [expr {$mean + [dict get $driver_aims $name]}]
    }
    set count [expr {int(floor(($target - $time) / $step + 0.5))}]
    if {$target - $time <= $tolerance || $count <= 0} {
      continue
    }
    pad_pin $driver 0 $count "[regsub -all {[][\\]} $name {_}]_port_pad" $pad_master
    incr padded
    incr pads $count
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $driver_times] 0 2] {
    puts [format "Clock balance: port registers behind %s at %.1f ps" {*}$entry]
  }
  puts [format "Clock balance: port registers behind %d drivers, %.1f ps before to %.1f ps after the mean of %.1f ps, %d padded with %d buffers" \
    [dict size $drivers] $early $late $mean $padded $pads]
  if {$padded > 0} {
    detailed_placement
    estimate_parasitics -placement
  }

  # Check the capture registers of each window's inputs against the mean of
  # the registers, by late arrival at the slow corner and early arrival at
  # the fast one, since the port budgets count from the mean at both
  if {[info exists ::env(FIE_PORT_CAPTURE_WINDOW_PS)]} {
    set late_times {}
    set early_times {}
    foreach pin [all_registers -clock [get_clocks $::env(FIE_TRUNK_CLOCK)] -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend late_times [get_property $pin arrival_max_rise]
      lappend early_times [get_property $pin arrival_min_rise]
    }
    set late_mean [expr {[tcl::mathop::+ {*}$late_times] / [llength $late_times]}]
    set early_mean [expr {[tcl::mathop::+ {*}$early_times] / [llength $early_times]}]
    foreach {pattern low high} $::env(FIE_PORT_CAPTURE_WINDOW_PS) {
      set pattern_inputs [lmap port $inputs {expr {[string match $pattern [get_full_name $port]] ? $port : [continue]}}]
      set late {}
      set early {}
      foreach cell [get_fanout -from $pattern_inputs -endpoints_only -only_cells -flat] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst getMaster] eq "NULL"} {
          continue
        }
        set clock_pin [clock_pin_of $inst]
        if {$clock_pin eq "NULL" || [matches_any [[$inst getMaster] getName] $::env(FIE_CLOCK_GATE_PATTERN)]} {
          continue
        }
        set pin [get_pins "[$inst getName]/[[$clock_pin getMTerm] getName]"]
        lappend late [expr {[get_property $pin arrival_max_rise] - $late_mean}]
        lappend early [expr {[get_property $pin arrival_min_rise] - $early_mean}]
      }
      if {[llength $late] == 0} {
        error "clock balance: no capture registers behind $pattern"
      }
      set late_offset [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
      set early_offset [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
      puts [format "Clock balance: %d capture registers of %s at %+.1f ps (SS, late) and %+.1f ps (FF, early) from the mean, window %s to %s ps" \
        [llength $late] $pattern $late_offset $early_offset $low $high]
      foreach offset [list $late_offset $early_offset] {
        if {$offset < $low || $offset > $high} {
          error [format "clock balance: capture registers of %s at %+.1f ps from the mean, outside %s to %s ps" \
            $pattern $offset $low $high]
        }
      }
    }
  }
}
