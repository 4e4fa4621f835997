# Pipe outline
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
lassign $::env(FIE_SCAN_MAP) plain_prefix scan_prefix

# Sum cell and SRAM areas, and the area that the scan swap adds
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match "${plain_prefix}*" $name]} {
    set twin [$db findMaster [string map [list $plain_prefix $scan_prefix] $name]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu) - $area}]
    incr flops
  }
}

# Size the core for the target utilization after scan, tree and repair
set growth $::env(FIE_GROWTH)
set needed [expr {($cell_area + $scan_area) * (1.0 + $growth) + $macro_area}]
set core_area [expr {$needed / ($::env(FIE_UTILIZATION) / 100.0)}]
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Give the core a fixed number of rows, which the top's power grid needs
# (see the top's outline script), and check that a column of SRAMs stands
# upright in it. A turned SRAM has all its M4 pins in one row on a
# horizontal layer, where the router finds no access to them.
set column_srams $::env(FIE_SRAM_COLUMN)
set srams 0
set stack 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(FIE_SRAM)} {
    if {$srams < $column_srams} {
      set stack [expr {$stack + double([$master getHeight]) / $dbu + ($srams > 0 ? $::env(FIE_SRAM_GAP) : 0)}]
    }
    incr srams
  }
}
set height [expr {$::env(FIE_CORE_ROWS) * $row_height}]
if {$height + 0.001 < $stack} {
  error [format "outline: %d rows make a core %.2f um tall, under the %.2f um of %d SRAMs stacked" \
    $::env(FIE_CORE_ROWS) $height $stack $column_srams]
}
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]

# Keep a released outline where one is given, as long as the cells still
# fill it to the utilization band
if {$::env(FIE_CORE_SITES) ne ""} {
  set width [expr {$::env(FIE_CORE_SITES) * $site_width}]
  set estimate [expr {100.0 * $needed / ($width * $height)}]
  if {abs($estimate - $::env(FIE_UTILIZATION)) > $::env(FIE_UTILIZATION_BAND)} {
    error [format "outline: %d sites give an estimated utilization of %.1f%%, outside %s +/- %s%%" \
      $::env(FIE_CORE_SITES) $estimate $::env(FIE_UTILIZATION) $::env(FIE_UTILIZATION_BAND)]
  }
  puts [format "Outline: kept at %d sites, estimated utilization %.2f%%" $::env(FIE_CORE_SITES) $estimate]
}

# Set the die around it, and stop where it exceeds the area goal, since one
# more site column of width takes the pipe past it
set margin $::env(FIE_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
if {$die_width * $die_height > $::env(FIE_DIE_AREA_MAX)} {
  error [format "outline: a die of %.3f x %.3f um is %.1f um2, over the goal of %s um2" \
    $die_width $die_height [expr {$die_width * $die_height}] $::env(FIE_DIE_AREA_MAX)]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 (%d flops, scan adds %.1f), SRAMs %.1f um2, growth %.0f%%" \
  $cell_area $flops $scan_area $macro_area [expr {$growth * 100}]]
puts [format "Outline: core %.2f x %.2f um (%d rows) at %s%%, die %.2f x %.2f um, %d SRAMs, %d of them stacked %.2f um" \
  $width $height $::env(FIE_CORE_ROWS) $::env(FIE_UTILIZATION) $die_width $die_height $srams $column_srams $stack]
