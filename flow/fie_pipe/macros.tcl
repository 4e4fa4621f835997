# Pipe SRAMs
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set gap $::env(FIE_SRAM_GAP)

# Find the SRAMs by master, in name order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FIE_SRAM)} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] == 0} {
  error "no $::env(FIE_SRAM) instance in [$block getName]"
}
set master [[lindex $srams 0 1] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Stack what fits on the outer (west) edge, mirrored so that the pins face east
set stacked [expr {int(floor(($core_top - $core_bottom + $gap) / ($sram_height + $gap)))}]
set index 0
foreach entry $srams {
  lassign $entry name inst
  if {$index < $stacked} {
    set x $core_left
    set y [expr {$core_bottom + $index * ($sram_height + $gap)}]
    set orientation MY
  } else {
    # Turn the rest along the north edge, pins facing south into the logic
    set column [expr {$index - $stacked}]
    set x [expr {$core_left + $sram_width + $gap + $column * ($sram_height + $gap)}]
    set y [expr {$core_top - $sram_width}]
    set orientation R90
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %s %s at %.3f %.3f .. %.3f %.3f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr index
}
