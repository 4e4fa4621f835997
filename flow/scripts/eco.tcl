# Timing ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_routed.odb 5_0_routed.sdc
set block [ord::get_db_block]

# Note every cell's master and place
proc note_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Legalize the new, resized and moved cells only, holding every other cell
# in place, unroute the nets of every cell that changed, and route them again
# from new guides
proc route_changes {block before step} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $step, $changed cells new, resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${step}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_${step}_maze.log -verbose 1
}

remove_fillers

# Report the worst slacks, hold at the fast corner too
proc slack_line {label} {
  set hold_fast ""
  foreach scene [sta::scenes] {
    if {[$scene name] eq "fast"} {
      set hold_fast [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    }
  }
  puts [format "ECO: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (fast %.1f ps)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $hold_fast]
}

# Extract the routed wires and read them into each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_0_routed.spef
proc read_parasitics {} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_0_routed.spef
  }
}
read_parasitics

# Read the constraints with the tree built, on the extracted wires, since
# the port budgets take their reference from the clock arrivals. Read the
# wires again, as the timer keeps the reduced nets from before the port loads.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FIE_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_parasitics
}
read_constraints
slack_line "routed"

# Note every cell's master and place
set before [note_cells $block]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Bring each pipe's registers to the mean of the top's own on the routed
# wires, by pads on the pipe's feed. The clock tree stage balances a pipe by
# its final latency but the top's branches on placement estimates, and the
# top's registers came out 23 ps later than the pipes' at SS and 15 ps at FF
# on sign-off's extraction. Flat timing then counted the ports from a pipe's
# register and the top alone from its own, 20 ps apart.
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrivals [flat_arrivals core_clk $pin]
  if {[dict exists $arrivals slow]} {
    lassign [dict get $arrivals slow] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
}
set top_mean [expr {$sum / $count}]
set inside [dict get [flat_pipe_latency $::env(FIE_FLAT_CLOCK_DIR) fie_pipe] slow]
set inside_mid [expr {([dict get $inside early_ps] + [dict get $inside late_ps]) / 2.0}]
set pad_master [[ord::get_db] findMaster $::env(FIE_CLOCK_PAD_BUFFER)]
set moved_nets {}
foreach pipe [get_cells -filter "ref_name == fie_pipe"] {
  set name [get_full_name $pipe]
  set label [regsub -all {[][\\]} $name {_}]
  lassign [dict get [flat_arrivals core_clk [get_pins $name/core_clk]] slow] early late
  set gap [expr {$top_mean - ($early + $late) / 2.0 - $inside_mid}]
  set pads [expr {max(0, int(floor($gap / $::env(FIE_CLOCK_PAD_PS) + 0.5)))}]
  puts [format "ECO: %s registers %.1f ps before the top's mean of %.1f ps at SS, %d pads on its feed" \
    $name $gap $top_mean $pads]
  set buffer [$block findInst clock_block_$label]
  if {$buffer eq "NULL"} {
    error "ECO: no feed buffer for $name"
  }
  set input [[$buffer findITerm A] getNet]
  set load [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  for {set index 0} {$index < $pads} {incr index} {
    set pad [odb::dbInst_create $block $pad_master clock_block_pad_${label}_$index]
    set pad_net [odb::dbNet_create $block clock_block_pad_${label}_${index}_net]
    $pad_net setSigType CLOCK
    $load disconnect
    $load connect $pad_net
    [$pad findITerm Y] connect $pad_net
    [$pad findITerm A] connect $input
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    lappend moved_nets [$pad_net getName] [$input getName]
    set load [$pad findITerm A]
  }
}

set moved_buffers {}
# Move the clock tree's strongest buffers at least FIE_ECO_CLOCK_ROW_END_UM
# from a row's end beside a pipe or an SRAM, or to the middle of a shorter
# row. A rail's end beside a macro is fed from one side only, and a trunk
# node 0.9 um from the end of a row beside an east pipe read 7.1 mV (1.01 %)
# of static drop at sign-off (run 31).
set site_width 0
set row_height 0
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set taken [dict create]
set fixed [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  } elseif {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    # Taps and end caps, which no clock cell may cover
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set row_end [expr {round($::env(FIE_ECO_CLOCK_ROW_END_UM) * [$block getDefUnits])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# Tell whether a row's end at x, on the row at y, abuts a pipe or an SRAM,
# counting the row just above or below a macro too. A gate's BUFx24 buffer
# 0.9 um from the end of the row just above a store SRAM read 7.2 mV
# (1.03%) of drop on VSS once the SRAMs' clocks were gated.
proc ends_at_macro {x y boxes gap rise} {
  foreach box $boxes {
    if {$y >= [$box yMin] - $rise && $y < [$box yMax] + $rise && (abs([$box xMin] - $x) <= $gap || abs([$box xMax] - $x) <= $gap)} {
      return 1
    }
  }
  return 0
}
# Tell whether an instance is one of the listed cells and drives a clock net
proc listed_clock_driver {inst} {
  if {[[$inst getMaster] getName] ni $::env(FIE_ECO_CLOCK_ROW_END_CELLS)} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Find each listed clock driver's row piece and whether a macro's row end
# sends it inward
set drivers [dict create]
foreach inst [$block getInsts] {
  if {![listed_clock_driver $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {![dict exists $row_spans $y]} {
    continue
  }
  foreach span [dict get $row_spans $y] {
    lassign $span x0 x1
    if {$x < $x0 || $x + $width > $x1} {
      continue
    }
    if {$x1 - $x0 < 2 * $row_end + $width} {
      set aim [expr {($x0 + $x1 - $width) / 2}]
      set side middle
    } else {
      set aim [expr {min(max($x, $x0 + $row_end), $x1 - $row_end - $width)}]
      set side [expr {$aim > $x ? "left" : "right"}]
    }
    set near_end [expr {$aim > $x ? $x0 : $x1}]
    if {$aim == $x || ![ends_at_macro $near_end $y $macro_boxes $row_end $row_height]} {
      set side stay
    }
    dict lappend drivers [list $y $x0 $x1] [list $side $x $width $inst]
    break
  }
}

# Lay each row piece's drivers out: those of a short piece side by side at
# its middle, the others side by side from FIE_ECO_CLOCK_ROW_END_UM inside
# the end that they leave, past the taps and the drivers that stay
proc snap_site {x x0 site_width} {
  return [expr {$x0 + int(round(double($x - $x0) / $site_width)) * $site_width}]
}
proc clear_aim {aim width step boxes} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $boxes {
      lassign $box left right
      if {$left < $aim + $width && $right > $aim} {
        set aim [expr {$step > 0 ? $aim + $step * int(ceil(double($right - $aim) / $step))
                                  : $aim + $step * int(ceil(double($aim + $width - $left) / -$step))}]
        set moved 1
      }
    }
  }
  return $aim
}
set moves {}
dict for {key cells} $drivers {
  lassign $key y x0 x1
  set middle {}
  set left {}
  set right {}
  set stay {}
  foreach cell [lsort -integer -index 1 $cells] {
    lappend [lindex $cell 0] $cell
  }
  if {[llength $middle] + [llength $left] + [llength $right] == 0} {
    continue
  }
  set taps [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
  set obstacles $taps
  foreach cell $stay {
    lassign $cell side x width
    lappend obstacles [list $x [expr {$x + $width}]]
  }
  set row_moves {}
  set next [expr {$x0 + $row_end}]
  foreach cell $left {
    lassign $cell side x width inst
    set aim [snap_site [expr {max($x, $next)}] $x0 $site_width]
    if {$aim < $next} {
      incr aim $site_width
    }
    set aim [clear_aim $aim $width $site_width $obstacles]
    lappend row_moves [list $inst $aim $width]
    set next [expr {$aim + $width}]
  }
  set left_end $next
  set next [expr {$x1 - $row_end}]
  foreach cell [lreverse $right] {
    lassign $cell side x width inst
    set aim [snap_site [expr {min($x, $next - $width)}] $x0 $site_width]
    if {$aim + $width > $next} {
      incr aim -$site_width
    }
    set aim [clear_aim $aim $width -$site_width $obstacles]
    lappend row_moves [list $inst $aim $width]
    set next $aim
  }
  if {[llength $middle] > 0 || $left_end > $next} {
    # A short piece, or one whose two ends' drivers meet, holds every listed
    # driver side by side at its middle
    set group [lsort -integer -index 1 $cells]
    set total 0
    foreach cell $group {
      incr total [lindex $cell 2]
    }
    set aim [snap_site [expr {($x0 + $x1 - $total) / 2}] $x0 $site_width]
    set row_moves {}
    foreach cell $group {
      lassign $cell side x width inst
      set aim [clear_aim $aim $width $site_width $taps]
      lappend row_moves [list $inst $aim $width]
      incr aim $width
    }
  }

  # Keep the piece as it is where its drivers do not fit between its taps
  set fits 1
  foreach move $row_moves {
    lassign $move inst aim width
    if {$aim < $x0 || $aim + $width > $x1} {
      set fits 0
    }
  }
  if {!$fits} {
    puts "ECO: [llength $row_moves] clock cells stay in the row at y [expr {double($y) / [$block getDefUnits]}] um, which cannot hold them"
    continue
  }
  foreach move $row_moves {
    lappend moves [list {*}$move $y]
  }
}

# Move the drivers: the other cells at an aim take the place that the driver
# leaves, no listed driver is pushed, and the moved drivers stay put while
# the legalizer settles the rest (LOCKED until the changes are routed)
set moved_clock 0
foreach move $moves {
  lassign $move inst aim width y
  lassign [$inst getLocation] x
  if {$aim == $x} {
    continue
  }
  foreach cell [dict get $taken $y] {
    set other [$block findInst [lindex $cell 2]]
    if {[listed_clock_driver $other]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $aim + $width && [$box xMax] > $aim} {
      $other setLocation [expr {$x + [$box xMin] - $aim}] [$box yMin]
    }
  }
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation $aim $y
  $inst setPlacementStatus LOCKED
  lappend moved_buffers [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend moved_nets [[$iterm getNet] getName]
    }
  }
  incr moved_clock
}
puts "ECO: $moved_clock clock buffers moved toward the middle of their rows"

# Hold their nets to the trunk layers again, where the tool layer can, since
# the incremental route drew them on any layer
if {[info exists moved_nets] && [info exists ::env(FIE_NET_LAYERS_TCL)] && $::env(FIE_NET_LAYERS_TCL) ne ""} {
  source $::env(FIE_GRADE_DIR)/grade.tcl
  source $::env(FIE_NET_LAYERS_TCL)
  route_nets_on [lsort -unique $moved_nets] [dict get $grade_trunk_layers $::env(DESIGN_NAME)]
}

# Read the constraints again, so that the flat reference counts the pads.
# The input reference keeps off the moved buffers' registers, whose arrivals
# the old wires still give: chosen under one, it moved 8 ps at FF once the
# nets were routed again.
set ::flat_reference_avoid $moved_buffers
read_constraints
slack_line "pipes padded and clock buffers moved"

# Repair setup, then hold, on the extracted wires
# Mend slew, capacitance and fanout first, with room for the sign-off extraction.
# Free test_mode for it: held constant by case analysis, its nets were skipped,
# but sign-off holds their slew to the limit as well.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Give the link registers that capture input ports, and the buffers before
# them, the SLVT flavour of their cell. Their window between the port budget's
# setup at SS and its hold at FF is the narrowest of the top (run 15: -3.2 ps
# of setup with the hold buffers that the minimum input delay of 0 needs).
# The SLVT scan flop's setup at SS is 8 to 10 ps shorter and its hold at FF
# 1 ps longer, and an SLVT buffer's delay at SS is 1.65 to 1.75 times that at
# FF, against 1.85 to 1.95 for RVT, so hold at FF costs less setup at SS.
set swapped 0
set swapped_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set link_port 0
  foreach pattern $::env(FIE_PORT_SKEW_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      set link_port 1
    }
  }
  if {!$link_port} {
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        set fast [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
        set fast_master [[ord::get_db] findMaster $fast]
        if {$fast ne $master && $fast_master ne "NULL"} {
          $inst swapMaster $fast_master
          incr swapped_buffers
        }
      } elseif {[[$inst getMaster] isSequential]} {
        set fast [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
        set fast_master [[ord::get_db] findMaster $fast]
        if {$fast ne $master && $fast_master ne "NULL"} {
          $inst swapMaster $fast_master
          incr swapped
        }
      }
    }
  }
}
puts "ECO: $swapped registers that capture link inputs, and $swapped_buffers buffers before them, now SLVT"

# Take out hold buffers that the routed wires show unneeded on paths short of
# the setup margin, one a path in each round, while hold keeps its margin and
# one buffer's delay at FF. Put in on the estimates of earlier stages, three
# on the grid link's ready output took 119 ps at SS while its hold at FF kept
# 42.9 ps, and flat timing missed setup there by 3.3 ps. A port path can
# count as short by a wider margin (FIE_ECO_PORT_FLAT_PS).
set hold_floor [expr {$::env(FIE_ECO_HOLD_MARGIN) + $::env(FIE_ECO_HOLD_BUFFER_PS)}]
set port_margin [expr {$::env(FIE_ECO_SETUP_MARGIN) + $::env(FIE_ECO_PORT_FLAT_PS)}]
set removed 0
for {set round 0} {$round < 3} {incr round} {
  set removable {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $port_margin] {
    set pins [[$path_end path] pins]
    set ends [list [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
    set port_path [expr {[llength [get_ports -quiet $ends]] > 0}]
    if {!$port_path && [$path_end slack] * 1e12 > $::env(FIE_ECO_SETUP_MARGIN)} {
      continue
    }
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![string match hold* $name] || ![string match BUF* [get_property $cell ref_name]] \
          || [get_property $pin direction] ne "output"} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold >= $hold_floor && $name ni $removable} {
        lappend removable $name
        break
      }
    }
  }
  if {[llength $removable] == 0} {
    break
  }
  remove_buffers $removable
  incr removed [llength $removable]
}
puts "ECO: $removed hold buffers taken out of paths short of the setup margin"
slack_line "hold buffers taken out"

# A tool's own repair settings, where the tool layer gives them
set ::fie_eco_hold_options {}
if {[info exists ::env(FIE_ECO_REPAIR_TCL)] && $::env(FIE_ECO_REPAIR_TCL) ne ""} {
  source $::env(FIE_ECO_REPAIR_TCL)
}
repair_timing -setup -setup_margin $::env(FIE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# Mend hold with SLVT cells alone, for the same reason
set slower [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_L}]
set_dont_use $slower
repair_timing -hold {*}$::fie_eco_hold_options -hold_margin $::env(FIE_ECO_HOLD_MARGIN) -verbose
unset_dont_use $slower
set_dont_use $::env(DONT_USE_CELLS)

# Mend slew again, since hold buffers drive output ports and long nets too
# (run 18: an SLVT BUFx2 hold buffer at force_data[114] gave 100 ps at sign-off),
# then mend any hold that the resizing took back, with SLVT cells as above.
# No slew repair follows, so these hold buffers are BUFx3 or larger: a BUFx2
# put in here at force_data[125] gave 92 ps at sign-off.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
set weakest [get_lib_cells BUFx2_ASAP7_75t_SL]
set_dont_use $slower
set_dont_use $weakest
repair_timing -hold {*}$::fie_eco_hold_options -hold_margin $::env(FIE_ECO_HOLD_MARGIN) -verbose
unset_dont_use $weakest
unset_dont_use $slower
set_dont_use $::env(DONT_USE_CELLS)

# Widen hold on the link inputs alone, which flat timing reads below the
# flow. A grid input kept 2.6 ps at FF aged with 27 ps of setup to spare
# (run record 016).
if {$::env(FIE_ECO_PORT_HOLD_MARGIN) > $::env(FIE_ECO_HOLD_MARGIN)} {
  set link_inputs {}
  foreach pattern $::env(FIE_PORT_SKEW_PORTS) {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend link_inputs $port
      }
    }
  }
  set other_inputs {}
  foreach port [all_inputs] {
    if {$port ni $link_inputs} {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from [all_registers]
  set_false_path -hold -from $other_inputs
  set_dont_use $slower
  repair_timing -hold {*}$::fie_eco_hold_options -hold_margin $::env(FIE_ECO_PORT_HOLD_MARGIN) \
    -setup_margin $::env(FIE_ECO_SETUP_MARGIN) -verbose
  unset_dont_use $slower
  set_dont_use $::env(DONT_USE_CELLS)
  unset_path_exceptions -hold -from [all_registers]
  unset_path_exceptions -hold -from $other_inputs
}

# Widen hold on the scan inputs, where it costs no setup, since the shift
# paths from one scan flop to the next are timed at 10 ns. Leave the ports
# out: at the grid inputs each ps of hold at FF costs about 1.7 ps of setup at
# SS (run 21: +6.9 ps of hold at FF aged against +29.2 ps of setup at SS aged).
# Leave the data inputs out too, which had 15 ps or more at sign-off, but on
# which the flow's estimate asked for over a thousand more buffers.
if {$::env(FIE_ECO_SCAN_HOLD_MARGIN) > $::env(FIE_ECO_HOLD_MARGIN)} {
  set data_pins [get_pins -quiet */D]
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to $data_pins
  repair_timing -hold {*}$::fie_eco_hold_options -hold_margin $::env(FIE_ECO_SCAN_HOLD_MARGIN) \
    -setup_margin $::env(FIE_ECO_SCAN_SETUP_MARGIN) -verbose
  unset_path_exceptions -hold -from [all_inputs]
  unset_path_exceptions -hold -to [all_outputs]
  unset_path_exceptions -hold -to $data_pins
}
report_check_types -max_slew -max_capacitance -violators
slack_line "repaired, changed nets estimated"

route_changes $block $before timing
foreach move $moves {
  [lindex $move 0] setPlacementStatus PLACED
}

# Count the listed clock drivers that stand within half the distance of a row end beside a macro
set near_end {}
foreach inst [$block getInsts] {
  if {![listed_clock_driver $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach span [expr {[dict exists $row_spans [$box yMin]] ? [dict get $row_spans [$box yMin]] : {}}] {
    lassign $span x0 x1
    if {[$box xMin] < $x0 || [$box xMax] > $x1} {
      continue
    }
    if {([$box xMin] - $x0 < $row_end / 2 && [ends_at_macro $x0 [$box yMin] $macro_boxes $row_end $row_height])
        || ($x1 - [$box xMax] < $row_end / 2 && [ends_at_macro $x1 [$box yMin] $macro_boxes $row_end $row_height])} {
      lappend near_end [$inst getName]
    }
  }
}
puts "ECO: [llength $near_end] listed clock drivers stand within [expr {$::env(FIE_ECO_CLOCK_ROW_END_UM) / 2.0}] um of a row end beside a macro: [lrange $near_end 0 9]"

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database for the final report, which extracts it again
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
