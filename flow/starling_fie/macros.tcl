# Top pipes and grid store
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_fixed {inst x y orientation} {
  set dbu [[ord::get_db_block] getDefUnits]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at %.3f %.3f .. %.3f %.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Find pipes and SRAMs by master
set pipes {}
set srams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $::env(FIE_PIPE)} {
    lappend pipes [list [$inst getName] $inst]
  } elseif {$name eq $::env(FIE_SRAM)} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $pipes] != 4 || [llength $srams] != 16} {
  error "macros: [llength $pipes] pipes and [llength $srams] SRAMs, expected 4 and 16"
}

# Pipe q takes tile x = q % 2 (west R0, east MY) and tile y = q / 2 (north, south)
lassign [size_of [lindex $pipes 0 1]] pipe_width pipe_height
foreach entry $pipes {
  lassign $entry name inst
  if {![regexp {(\d+)$} $name -> quadrant]} {
    error "macros: no quadrant number in $name"
  }
  if {$quadrant % 2 == 0} {
    set x $core_left
    set orientation R0
  } else {
    set x [expr {$core_right - $pipe_width}]
    set orientation MY
  }
  set y [expr {$quadrant / 2 == 0 ? $core_top - $pipe_height : $core_bottom}]
  place_fixed $inst $x $y $orientation
}

# Grid store: four rows of two back-to-back pairs between three logic strips
lassign [size_of [lindex $srams 0 1]] sram_width sram_height
set column_left [expr {$core_left + $pipe_width}]
set column_width [expr {$core_right - $core_left - 2 * $pipe_width}]
set strip [expr {($column_width - 4 * $sram_width) / 3}]
set gap $::env(FIE_SRAM_GAP)
set rows_height [expr {4 * $sram_height + 3 * $gap}]
set rows_top [expr {$core_bottom + ($core_top - $core_bottom + $rows_height) / 2}]
set index 0
foreach entry [lsort -dictionary -index 0 $srams] {
  lassign $entry name inst
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$column_left + $strip + $pair * (2 * $sram_width + $strip) + $side * $sram_width}]
  set y [expr {$rows_top - ($row + 1) * $sram_height - $row * $gap}]

  # The west SRAM of a pair faces west as drawn; the east one is mirrored to face east
  place_fixed $inst $x $y [expr {$side ? "MY" : "R0"}]
  incr index
}
puts [format "Macros: column %.2f um wide, strips %.2f um, store rows %.2f um high" $column_width $strip $rows_height]
