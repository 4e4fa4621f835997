# Port registers at their edges
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
lassign $::env(FIE_SCAN_MAP) plain_prefix scan_prefix
set depth [expr {round($::env(FIE_PORT_DEPTH) * $dbu)}]

# Find the column and the channels from the pipes' places
set column_left $core_right
set column_right $core_left
set channel_bottom $core_bottom
set channel_top $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FIE_PIPE)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xCenter] < ($core_left + $core_right) / 2} {
    set column_left [expr {min($column_left, [$box xMax])}]
  } else {
    set column_right [expr {max($column_right, [$box xMin])}]
  }
  if {[$box yCenter] < ($core_bottom + $core_top) / 2} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
dict set boxes north [list $column_left [expr {$core_top - $depth}] $column_right $core_top]
dict set boxes west [list $core_left $channel_bottom [expr {$core_left + $depth}] $channel_top]
dict set boxes east [list [expr {$core_right - $depth}] $channel_bottom $core_right $channel_top]

# Cut the rows that cross x between bottom and top in two, at the first site
# edge past x on the side away from the region, so that a region can end at x
proc split_rows {block x bottom top region_side} {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $bottom || [$row_box yMax] > $top || [$row_box xMin] >= $x || [$row_box xMax] <= $x} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {double($x - $origin_x) / $pitch}]
    set left_count [expr {int($region_side eq "left" ? ceil($sites) : floor($sites))}]
    if {$left_count <= 0 || $left_count >= $count} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $left_count $pitch
    odb::dbRow_create $block ${name}_b $site [expr {$origin_x + $left_count * $pitch}] $origin_y $orient \
      HORIZONTAL [expr {$count - $left_count}] $pitch
  }
}

# Cut the channel rows at the inner side of the west and east boxes. They
# run from the edge into the column, and a region widened to them let the
# placer put port registers 150 um from their pins.
split_rows $block [lindex [dict get $boxes west] 2] $channel_bottom $channel_top left
split_rows $block [lindex [dict get $boxes east] 0] $channel_bottom $channel_top right

# Widen a box to the whole row pieces that it touches, since the placer
# counts only rows that lie wholly inside a region
proc whole_rows {block box} {
  lassign $box left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $bottom && [$row_box yMax] <= $top
        && [$row_box xMax] > $left && [$row_box xMin] < $right} {
      set left [expr {min($left, [$row_box xMin])}]
      set right [expr {max($right, [$row_box xMax])}]
    }
  }
  return [list $left $bottom $right $top]
}

# Collect the registers within a few gates of a port, and the buffers and
# inverters between
proc port_registers {bterm scan_prefix} {
  set found {}
  set pending [list [list [$bterm getNet] 0]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "${scan_prefix}*" [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {$level < $::env(FIE_PORT_LEVELS) && ![[$inst getMaster] isBlock]} {
        # Keep the buffers and inverters between a port and its registers at
        # the edge too. Left free, the inverter between a force output
        # register and its pin was placed in the column, 145 um away, and the
        # output missed by 18.5 ps. Gates with other inputs stay free, since
        # the reset gates of the ready outputs then pulled the reset across
        # the die (-57 ps).
        set inputs 0
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            incr inputs
          }
        }
        if {$inputs == 1} {
          lappend found $inst
        }
        foreach next [$inst getITerms] {
          if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend pending [list [$next getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# Collect the gates on an input's way to the enable of a clock gate, within a
# few levels. A gate is clocked well before the registers that the port
# budget counts from (about 160 ps at SS on the force link's data gate), so
# that way has the least time of all the input's paths. Left free, the gate
# that joins force_ready into that enable was placed by the input queues,
# 100 um south of the channel, and the enable missed setup by 47 ps at
# sign-off.
proc enable_gates {bterm scan_prefix} {
  if {[$bterm getIoType] ne "INPUT"} {
    return {}
  }
  set found {}
  set pending [list [list [$bterm getNet] {}]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net path
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match $::env(FIE_CLOCK_GATE_PATTERN) [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne $::env(FIE_CLOCK_GATE_PIN)} {
          lappend found {*}$path
        }
        continue
      }
      if {[$master isBlock] || [string match "${scan_prefix}*" [$master getName]]
          || [llength $path] >= $::env(FIE_PORT_GATE_LEVELS) || $inst in $path} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal]} {
          lappend pending [list [$next getNet] [concat $path [list $inst]]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Take a box out of the soft blockages that overlap it, keeping the rest of
# each blockage as up to four pieces around the box
proc clear_soft_blockages {block box} {
  lassign $box left bottom right top
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    set x0 [$area xMin]
    set y0 [$area yMin]
    set x1 [$area xMax]
    set y1 [$area yMax]
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
      continue
    }
    odb::dbBlockage_destroy $blockage
    set pieces [list \
      [list $x0 $y0 [expr {max($x0, $left)}] $y1] \
      [list [expr {min($x1, $right)}] $y0 $x1 $y1] \
      [list [expr {max($x0, $left)}] $y0 [expr {min($x1, $right)}] [expr {max($y0, $bottom)}]] \
      [list [expr {max($x0, $left)}] [expr {min($y1, $top)}] [expr {min($x1, $right)}] $y1]]
    foreach piece $pieces {
      lassign $piece piece_left piece_bottom piece_right piece_top
      if {$piece_right > $piece_left && $piece_top > $piece_bottom} {
        [odb::dbBlockage_create $block {*}$piece] setSoft
      }
    }
  }
}

# Group each interface's registers into an inclusive region at its edge
foreach {pattern edge} $::env(FIE_PORT_REGIONS) {
  set members {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend members {*}[port_registers $bterm $scan_prefix]
      lappend members {*}[enable_gates $bterm $scan_prefix]
    }
  }
  set members [lsort -unique $members]
  set name "ports_$edge"
  set box [whole_rows $block [dict get $boxes $edge]]
  dict set boxes $edge $box

  # Free the region from the soft blockages that the macro placement puts
  # into the channels between the pipes. Left there, they let the placer
  # use only the far end of the region, 100 um and more from the pins.
  clear_soft_blockages $block $box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Regions: %d registers of %s in %s, %.1f x %.1f um" [llength $members] $pattern $name \
    [expr {double([lindex [dict get $boxes $edge] 2] - [lindex [dict get $boxes $edge] 0]) / $dbu}] \
    [expr {double([lindex [dict get $boxes $edge] 3] - [lindex [dict get $boxes $edge] 1]) / $dbu}]]
}
