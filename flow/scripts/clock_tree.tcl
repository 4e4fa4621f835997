# Clock trunk and leaf level
set block [ord::get_db_block]

set dbu [$block getDefUnits]
set clock_port [$block findBTerm $::env(FIE_TRUNK_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "clock tree: no net on the port $::env(FIE_TRUNK_CLOCK)"
}
set port_net [$clock_port getNet]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $name"
  }
  return $master
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock tree: cannot create net $name"
  }
  $net setSigType CLOCK
  return $net
}

# Index the rows by their height, for the places a clock buffer can take
set row_height 0
set row_base ""
set ::clock_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  if {$row_base eq "" || [$box yMin] < $row_base} {
    set row_base [$box yMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::clock_rows [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax]]
}
set ::clock_row_base $row_base
set ::clock_row_height $row_height

# Move a point onto the nearest row. A buffer planned over a macro is
# legalised to the nearest row, which can lie 50 um from the place that its
# repeat distance was planned for.
proc legal_point {x y} {
  set index [expr {int(floor(($y - $::clock_row_base) / double($::clock_row_height)))}]
  if {[dict exists $::clock_rows $index]} {
    foreach span [dict get $::clock_rows $index] {
      lassign $span x0 x1
      if {$x >= $x0 && $x <= $x1} {
        return [list $x [expr {$::clock_row_base + ($index + 0.5) * $::clock_row_height}]]
      }
    }
  }
  set best {}
  set best_distance 0
  dict for {index spans} $::clock_rows {
    set row_y [expr {$::clock_row_base + ($index + 0.5) * $::clock_row_height}]
    set dy [expr {abs($row_y - $y)}]
    if {$best ne {} && $dy >= $best_distance} {
      continue
    }
    foreach span $spans {
      lassign $span x0 x1
      set row_x [expr {min(max($x, $x0 + 500), $x1 - 500)}]
      set distance [expr {abs($row_x - $x) + $dy}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $row_x $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Put a buffer centred on a point and give it a net of its own to drive
proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "clock tree: cannot create cell $name"
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set net [new_clock_net ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $input $net]
}

# Put a leaf buffer into the region of its registers where they all share
# one. Left out, the force link's leaf buffers were legalized 35 um outside
# its port region, and their registers' clock pins read 126 ps at global
# route.
proc join_region {buffer loads} {
  set groups [lsort -unique [lmap load $loads {[[lindex $load 2] getInst] getGroup}]]
  if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
    [lindex $groups 0] addInst $buffer
  }
}

proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  return [legal_point [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Halve {x y item} triples along the wider side until every group has at
# most limit items within span on either side
proc split_groups {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set ordered [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set cut [expr {[llength $ordered] / 2}]
  return [concat \
    [split_groups [lrange $ordered 0 [expr {$cut - 1}]] $limit $span] \
    [split_groups [lrange $ordered $cut end] $limit $span]]
}

# Cut triples into four groups of equal count, by halves in x and then y
proc quarter {sinks} {
  set ordered [lsort -real -index 0 $sinks]
  set cut [expr {[llength $ordered] / 2}]
  set groups {}
  foreach half [list [lrange $ordered 0 [expr {$cut - 1}]] [lrange $ordered $cut end]] {
    set half [lsort -real -index 1 $half]
    set middle [expr {[llength $half] / 2}]
    lappend groups [lrange $half 0 [expr {$middle - 1}]] [lrange $half $middle end]
  }
  return $groups
}

# Pick the smallest cell of a {limit cell ...} list that drives this many pins
proc sized_master {sizes count} {
  foreach {limit name} $sizes {
    if {$count <= $limit} {
      return [master_of $name]
    }
  }
  return [master_of [lindex $sizes end]]
}

# Points at equal steps along an L-shaped way from one point to another,
# each moved onto a row
proc way_points {x0 y0 x1 y1 steps vertical_first} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set points {}
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {(abs($dx) + abs($dy)) * $step / double($steps)}]
    if {$vertical_first} {
      set first [expr {min($along, abs($dy))}]
      set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($along - $first)}]
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * $first}]
    } else {
      set first [expr {min($along, abs($dx))}]
      set x [expr {$x0 + ($dx < 0 ? -1 : 1) * $first}]
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - $first)}]
    }
    lappend points [legal_point $x $y]
  }
  return $points
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Repeat the way from a driver at x y to its {x y input} children until
# every hop is at most FIE_CLOCK_REPEAT_UM and the first hops together at
# most FIE_CLOCK_LOAD_UM, the sizes that keep the slew at the far end of a
# hop within the clock limit (plan, Sizes and margins). Each repeater stands
# on a row, and every hop is measured between the places the repeaters take,
# since a repeater planned over a pipe was legalised 50 um away and left a
# gate's buffer 105 um from it. Every child gets the same number of
# repeaters, so that the branches keep the same depth.
proc repeat_far {x y children name} {
  set dbu [[ord::get_db_block] getDefUnits]
  set limit [expr {$::env(FIE_CLOCK_REPEAT_UM) * $dbu}]
  set load_limit [expr {$::env(FIE_CLOCK_LOAD_UM) * $dbu}]
  set distances [lmap child $children {distance $x $y [lindex $child 0] [lindex $child 1]}]
  set farthest [tcl::mathfunc::max {*}$distances]
  set load [tcl::mathop::+ {*}$distances]
  if {$limit <= 0 || ($farthest <= $limit && $load <= $load_limit)} {
    return $children
  }

  # Try more steps until every way keeps within both sizes
  set least [expr {max(2, int(ceil(double($farthest) / $limit)), int(ceil(double($load) / $load_limit)))}]
  for {set steps $least} {$steps <= $least + 8} {incr steps} {
    set ways {}
    set longest 0
    set load 0
    foreach child $children {
      lassign $child child_x child_y
      set best {}
      foreach vertical_first {0 1} {
        set points [way_points $x $y $child_x $child_y $steps $vertical_first]
        set hop 0
        set previous [list $x $y]
        foreach point [concat $points [list [list $child_x $child_y]]] {
          set hop [expr {max($hop, [distance {*}$previous {*}$point])}]
          set previous $point
        }
        if {$best eq {} || $hop < [lindex $best 0]} {
          set best [list $hop $points]
        }
      }
      set longest [expr {max($longest, [lindex $best 0])}]
      set load [expr {$load + [distance $x $y {*}[lindex $best 1 0]]}]
      lappend ways [lindex $best 1]
    }
    if {$longest <= $limit && $load <= $load_limit} {
      break
    }
  }
  if {$longest > $limit || $load > $load_limit} {
    error [format "clock tree: %s keeps a hop of %.1f um and a load of %.1f um with %d steps" \
      $name [expr {$longest / double($dbu)}] [expr {$load / double($dbu)}] $steps]
  }

  # Place the repeaters from the child back to the driver
  set repeated {}
  set index 0
  foreach child $children points $ways {
    set child_input [lindex $child 2]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
      lassign [lindex $points [expr {$step - 1}]] step_x step_y
      set suffix [expr {$step == 1 ? "" : "_$step"}]
      lassign [new_buffer [master_of $::env(FIE_TRUNK_BUFFER)] ${name}_repeat_$index$suffix $step_x $step_y] input net
      $child_input connect $net
      set child_input $input
    }
    lappend repeated [list $step_x $step_y $child_input]
    incr index
  }
  return $repeated
}

# Drive {x y input} triples in groups of at most limit within span um, from
# a buffer at the centre of each group
proc drive_groups {items name sizes span limit} {
  set span [expr {$span * [[ord::get_db_block] getDefUnits]}]
  set drivers {}
  set index 0
  foreach group [split_groups $items $limit $span] {
    lassign [centroid $group] x y
    set group [repeat_far $x $y $group ${name}_$index]
    lassign [new_buffer [sized_master $sizes [llength $group]] ${name}_$index $x $y] input net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend drivers [list $x $y $input]
    incr index
  }
  return $drivers
}

# Collect the first gating level: clock gates, hardened blocks and macros
set gates {}
set blocks {}
set macros {}
set registers {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[matches_any [$master getName] $::env(FIE_CLOCK_GATE_PATTERN)]} {
    lappend gates $iterm
  } elseif {[$master isBlock] && [$master getName] in $::env(FIE_TRUNK_BLOCKS)} {
    lappend blocks $iterm
  } elseif {[$master isBlock]} {
    lappend macros $iterm
  } else {
    lappend registers $iterm
  }
}

# Leaf levels: under every gate one leaf buffer for each group of at most
# FIE_LEAF_SINKS registers within FIE_LEAF_SPAN, and drivers above them, each
# cell sized by its load. Gates whose registers lie close get the same depth,
# so that few branches need padding when they are balanced.
set leaf_nets {}
set leaf_drivers 0
set macro_gates 0
set leaf_buffers 0
set span [expr {$::env(FIE_LEAF_SPAN) * $dbu}]

# Gate copies: a span in um switches them on
set split_span 0
if {[info exists ::env(FIE_CLOCK_GATE_SPLIT)] && $::env(FIE_CLOCK_GATE_SPLIT) ne ""} {
  set split_span [expr {$::env(FIE_CLOCK_GATE_SPLIT) * $dbu}]
}
set split_gates 0
set gate_copies {}
foreach iterm $gates {
  set gate [$iterm getInst]
  set output NULL
  foreach pin [$gate getITerms] {
    if {[$pin isOutputSignal]} {
      set output $pin
    }
  }
  set gated_net [$output getNet]
  set loads {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [concat [pin_xy $load] [list $load]]
    }
  }
  set name [regsub -all {[][\\]} [$gate getName] {_}]

  # Put a gate that clocks only macros beside their pins at the trunk's leaf
  # level, where the macro's own clock buffer stood before it was gated. Its
  # macros keep their early clock, which their read paths were closed with.
  set macro_loads 0
  foreach load $loads {
    if {[[[[lindex $load 2] getInst] getMaster] isBlock]} {
      incr macro_loads
    }
  }
  if {$macro_loads > 0 && $macro_loads == [llength $loads]} {
    $gate swapMaster [sized_master $::env(FIE_CLOCK_GATE_SIZES) [llength $loads]]
    lassign [centroid $loads] x y
    set master [$gate getMaster]
    $gate setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    lappend leaf_nets [$gated_net getName]
    $gated_net setSigType CLOCK
    incr macro_gates
    puts "Clock tree: [$gate getName] clocks [llength $loads] macro at the leaf level"
    continue
  }

  # Place a leaf buffer at the centre of each group of registers
  set leaves {}
  set index 0
  foreach group [split_groups $loads $::env(FIE_LEAF_SINKS) $span] {
    lassign [centroid $group] x y
    lassign [new_buffer [sized_master $::env(FIE_LEAF_BUFFER_SIZES) [llength $group]] ${name}_leaf_$index $x $y] input net
    join_region [$input getInst] $group
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    lappend leaf_nets [$net getName]
    lappend leaves [list $x $y $input]
    incr index
  }
  incr leaf_buffers [llength $leaves]

  # Move the gate to the centre of its leaf buffers, drive these from
  # drivers at the centres of their groups, and group the drivers again
  # under branch buffers, over twice the span at each level, until the gate
  # has few to drive. The gate's enable
  # then has a longer way, which its setup check affords better than the
  # clock a long gated net.
  $gate swapMaster [sized_master $::env(FIE_CLOCK_GATE_SIZES) [llength $leaves]]
  lassign [centroid $leaves] x y
  set master [$gate getMaster]
  $gate setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  set drivers [drive_groups $leaves ${name}_driver $::env(FIE_LEAF_DRIVER_SIZES) $::env(FIE_DRIVER_SPAN) $::env(FIE_DRIVER_LEAVES)]
  incr leaf_drivers [llength $drivers]

  # Split the gate into copies, one at the centre of each group of its
  # drivers, each driving its group without branch levels. Every copy takes
  # the original's clock, enable and test enable nets, so all give the same
  # gated clock, and the first group keeps the original instance, since scan
  # and equivalence find the gate by its name.
  if {$split_span > 0} {
    set index 0
    foreach group [split_groups $drivers $::env(FIE_GATE_FANOUT) $split_span] {
      lassign [centroid $group] x y
      set copy $gate
      set copy_net $gated_net
      if {$index > 0} {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy_$index"]
        foreach pin [$gate getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          }
        }
        set copy_net [new_clock_net ${name}_copy_${index}_net]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        lappend gate_copies [$copy findITerm $::env(FIE_CLOCK_GATE_PIN)]
      }
      $copy setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
      $copy setPlacementStatus PLACED
      foreach driver [repeat_far $x $y $group ${name}_copy_$index] {
        [lindex $driver 2] connect $copy_net
      }
      $copy_net setSigType CLOCK
      incr index
    }
    if {$index > 1} {
      incr split_gates
    }
    continue
  }

  set level 0
  while {[llength $drivers] > $::env(FIE_GATE_FANOUT)} {
    set branch_span [expr {$::env(FIE_DRIVER_SPAN) * (2 << $level)}]

    # Widen the span where no two drivers lie within it. A gate of the
    # crossbar had its registers in the store's north and south strips.
    if {[llength [split_groups $drivers $::env(FIE_BRANCH_FANOUT) [expr {$branch_span * $dbu}]]] >= [llength $drivers]} {
      if {$branch_span > $::env(FIE_BRANCH_SPAN_MAX)} {
        error "clock tree: the drivers of [$gate getName] lie too far apart to group within $branch_span um"
      }
      incr level
      continue
    }
    set branches [drive_groups $drivers ${name}_branch_$level [list 1000 $::env(FIE_GATE_BUFFER)] $branch_span $::env(FIE_BRANCH_FANOUT)]
    set drivers $branches
    incr leaf_drivers [llength $drivers]
    incr level
  }

  # Give a gate with several to drive a strong buffer beside it, since its
  # own output stage cannot drive their spread within the clock slew limit
  set driven_net $gated_net
  set drivers [repeat_far $x $y $drivers ${name}_buffer]
  if {[llength $drivers] > 1} {
    lassign [new_buffer [master_of $::env(FIE_GATE_BUFFER)] ${name}_buffer $x $y] input driven_net
    $input connect $gated_net
  }
  foreach driver $drivers {
    [lindex $driver 2] connect $driven_net
  }
  $gated_net setSigType CLOCK
}

# Give every macro clock pin a buffer of its own beside it, so that the
# macro sits at the leaf level like a register and the trunk net above it
# reaches buffers and gates only
set sinks {}
set index 0
foreach iterm $macros {
  lassign [pin_xy $iterm] x y
  $iterm disconnect
  lassign [new_buffer [master_of $::env(FIE_MACRO_CLOCK_BUFFER)] clock_macro_$index $x $y] input net
  $iterm connect $net
  lappend leaf_nets [$net getName]
  lappend sinks [list $x $y $input]
  puts "Clock tree: [[$iterm getInst] getName] behind clock_macro_$index"
  incr index
}
# Put the registers that no gate clocks behind leaf buffers of their own,
# which the balance treats like gates
set loads {}
foreach iterm $registers {
  lappend loads [concat [pin_xy $iterm] [list $iterm]]
  $iterm disconnect
}
if {[llength $loads] > 0} {
  set index 0
  foreach group [split_groups $loads $::env(FIE_LEAF_SINKS) [expr {$::env(FIE_LEAF_SPAN) * $dbu}]] {
    lassign [centroid $group] x y
    lassign [new_buffer [sized_master $::env(FIE_LEAF_BUFFER_SIZES) [llength $group]] clock_registers_$index $x $y] input net
    join_region [$input getInst] $group
    foreach load $group {
      [lindex $load 2] connect $net
    }
    lappend leaf_nets [$net getName]
    lappend sinks [list $x $y $input]
    incr index
  }
  puts "Clock tree: [llength $registers] ungated registers behind $index leaf buffers"
}
foreach iterm [concat $gates $gate_copies] {
  lappend sinks [concat [pin_xy $iterm] [list $iterm]]
  $iterm disconnect
}
if {[llength $sinks] == 0} {
  error "clock tree: $::env(FIE_TRUNK_CLOCK) reaches no clock gate, block or macro"
}

# Trunk: quarter the sinks to the same depth in every branch, with a tap
# buffer at the centre of each last group and a node buffer at the centre
# of each node's four children
proc trunk_node {sinks depth name} {
  if {$depth == 0} {
    lassign [centroid $sinks] x y
    set sinks [repeat_far $x $y $sinks $name]
    lassign [new_buffer [master_of $::env(FIE_TAP_BUFFER)] $name $x $y] input net
    foreach sink $sinks {
      [lindex $sink 2] connect $net
    }
    return [list $x $y $input]
  }
  set children {}
  set index 0
  foreach group [quarter $sinks] {
    if {[llength $group] == 0} {
      continue
    }
    lappend children [trunk_node $group [expr {$depth - 1}] ${name}_$index]
    incr index
  }
  lassign [centroid $children] x y

  set children [repeat_far $x $y $children $name]
  set master [master_of [expr {$name eq "clock_trunk" ? $::env(FIE_ROOT_BUFFER) : $::env(FIE_TRUNK_BUFFER)}]]
  lassign [new_buffer $master $name $x $y] input net
  foreach child $children {
    [lindex $child 2] connect $net
  }
  return [list $x $y $input]
}
set depth 0
while {[llength $sinks] > $::env(FIE_TAP_SINKS) * (1 << (2 * $depth))} {
  incr depth
}
set root [trunk_node $sinks $depth clock_trunk]

# With hardened blocks, drive the tree from a root buffer at the centre of
# the core, and each block's clock pin from a buffer beside it on the same
# net, so that every block sees the same way from the pin
if {[llength $blocks] > 0} {
  set core [$block getCoreArea]
  lassign [legal_point [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]] centre_x centre_y
  set root_children [list $root]

  # Feed the blocks in pairs, from a buffer halfway to each pair, so that
  # the root does not drive the whole way to every block alone
  set pins [lmap iterm $blocks {concat [pin_xy $iterm] [list $iterm]}]
  set index 0
  foreach pair [split_groups $pins 2 [expr {1000000 * $dbu}]] {
    lassign [centroid $pair] x y
    lassign [legal_point [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]] feed_x feed_y
    lassign [new_buffer [master_of $::env(FIE_ROOT_BUFFER)] clock_block_feed_$index $feed_x $feed_y] feed_input feed_net
    lappend root_children [list $feed_x $feed_y $feed_input]
    set block_inputs {}
    foreach sink $pair {
      lassign $sink x y iterm
      lassign [legal_point $x $y] x y
      set name "clock_block_[regsub -all {[][\\]} [[$iterm getInst] getName] {_}]"
      lassign [new_buffer [master_of $::env(FIE_BLOCK_BUFFER)] $name $x $y] block_input block_net
      $iterm disconnect
      $iterm connect $block_net
      lappend block_inputs [list $x $y $block_input]
    }
    foreach block_input [repeat_far $feed_x $feed_y $block_inputs clock_block_feed_$index] {
      [lindex $block_input 2] connect $feed_net
    }
    incr index
  }

  # Drive the trunk and the feeds from a root buffer at the centre
  lassign [new_buffer [master_of $::env(FIE_ROOT_BUFFER)] clock_root $centre_x $centre_y] input net
  foreach child [repeat_far $centre_x $centre_y $root_children clock_root] {
    [lindex $child 2] connect $net
  }
  set root [list $centre_x $centre_y $input]
  puts [format "Clock tree: root at %.1f %.1f um, %d blocks fed from it" \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [llength $blocks]]
}

# Drive the way from the pin to the root from a buffer at the pin, so that
# the slew at the root does not depend on what drives the pin
set pin_box [$clock_port getBBox]
lassign [legal_point [$pin_box xCenter] [$pin_box yCenter]] port_x port_y
lassign [new_buffer [master_of $::env(FIE_PORT_BUFFER)] clock_port $port_x $port_y] input net
$input connect $port_net
lassign [repeat_far $port_x $port_y [list $root] clock_port] root
[lindex $root 2] connect $net
$port_net setSigType CLOCK
puts [format "Clock tree: %d gates (%d of them for macros), %d blocks and %d macros, %d levels in the main tree" \
  [llength $gates] $macro_gates [llength $blocks] [llength $macros] $depth]
puts "Clock tree: $leaf_drivers leaf drivers and $leaf_buffers leaf buffers"
if {$split_span > 0} {
  puts "Clock tree: $split_gates gates split, [llength $gate_copies] copies added"
}

# Route the trunk on the grade's layers. The router gives these layers to
# the clock nets that reach no register or macro clock pin, which are the
# trunk above the taps and the nets from the gates to the leaf buffers.
source $::env(FIE_GRADE_DIR)/grade.tcl
set trunk_layers [dict get $grade_trunk_layers $::env(DESIGN_NAME)]
set_routing_layers -clock [join $trunk_layers -]
puts "Clock tree: clock nets above the leaf level on [join $trunk_layers -]"

# Hold the tap nets to the same layers where the tool layer can set layers
# net by net. A clock gate counts as a register, so the tap nets that reach
# the gates fall outside the clock layer range and took 11 % of the trunk
# onto M2-M4. The long branches behind the clock gates go there too: left
# to the router's choice, a gate's buffer reached its repeater 61 um away
# over 135 um on M4 and M5, around the congested strip beside the store.
set trunk_nets [list [$port_net getName]]
foreach net [$block getNets] {
  if {[matches_any [$net getName] {clock_trunk* clock_port* clock_root* clock_block* *_buffer_net *_repeat*_net *_branch_*_net}]} {
    lappend trunk_nets [$net getName]
  }
}
if {[info exists ::env(FIE_NET_LAYERS_TCL)] && $::env(FIE_NET_LAYERS_TCL) ne ""} {
  source $::env(FIE_NET_LAYERS_TCL)
  route_nets_on $trunk_nets $trunk_layers
}

# Hand the leaf nets to the tree builder, which sizes their drivers, and
# give every other clock a tree of its own from its port
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name eq $::env(FIE_TRUNK_CLOCK)} {
      continue
    }
    set net [[$block findBTerm $name] getNet]
    lappend leaf_nets [$net getName]

    # List the gated nets of this clock too, since the builder builds a tree
    # behind a gate only on a listed net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [matches_any [[[$iterm getInst] getMaster] getName] $::env(FIE_CLOCK_GATE_PATTERN)]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend leaf_nets [[$output getNet] getName]
          }
        }
      }
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(FIE_CTS_ARGS) [list -clk_nets $leaf_nets]]
