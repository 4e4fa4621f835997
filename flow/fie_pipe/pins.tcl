# Pipe pins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# Fix the clock pin on M6 at the middle of the inner (east) edge
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort -unique $clock_ports] {
  place_pin -pin_name $port -layer M6 -location [list $die_right $die_middle] -force_to_die_boundary
}

# Keep every other pin on the same edge
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  lappend others $name
}
set_io_pin_constraint -pin_names $others -region right:*
puts "Pins: [llength $clock_ports] clock pin fixed, [llength $others] on the east edge"
