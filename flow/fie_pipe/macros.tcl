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

# Stack them on the outer (west) edge, mirrored so that the pins face east
set index 0
foreach entry $srams {
  lassign $entry name inst
  set y [expr {$core_bottom + $index * ($sram_height + $gap)}]
  if {$y + $sram_height > $core_top + 0.001} {
    error "SRAM $name does not fit on the west edge: the outline is too short"
  }
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %s MY at %.3f %.3f .. %.3f %.3f" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr index
}
