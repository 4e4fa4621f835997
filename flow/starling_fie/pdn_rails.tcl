# Join the M1 and M2 rails of every row piece
#
# The grid generator joins each row piece's M1 rail to the M2 rail above it
# by one long via array, but it left the channel's row pieces at the west and
# east ends of the core, which the port regions cut off, without one. Their
# cells then drew their current along M1 from the next piece, 20 um away
# (13.3 mV on VDD in run 11b). This adds the missing arrays, each built like
# the generator's own, with as many cuts as the piece holds.
set block [ord::get_db_block]

# The generator's own M1-M2 array serves as the template
set template NULL
foreach via [$block getVias] {
  set params [$via getViaParams]
  if {[$via hasParams] && [[$params getBottomLayer] getName] eq "M1" && [[$params getTopLayer] getName] eq "M2"} {
    set template $via
    break
  }
}
if {$template eq "NULL"} {
  error "rails: the grid has no M1-M2 via array to copy"
}
set params [$template getViaParams]
set cut [$params getXCutSize]
set step [expr {$cut + [$params getXCutSpacing]}]
set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]

set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set rails {}
    set joined {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via hasParams] && [[[$via getViaParams] getBottomLayer] getName] eq "M1"} {
          lappend joined [list [$box xMin] [$box xMax] [$box yCenter]]
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M1"} {
        lappend rails [list [$box xMin] [$box xMax] [$box yCenter]]
      }
    }
    foreach rail $rails {
      lassign $rail left right middle
      set found 0
      foreach via $joined {
        lassign $via via_left via_right via_middle
        if {$via_middle == $middle && $via_left < $right && $via_right > $left} {
          set found 1
          break
        }
      }
      if {$found} {
        continue
      }
      set length [expr {$right - $left}]
      set cuts [expr {($length - 2 * $enclosure + [$params getXCutSpacing]) / $step}]
      if {$cuts < 1} {
        continue
      }
      set name [format "via1_2_%d_%d_1_%d_%d_%d" $length $cut $cuts $step $step]
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule [$template getViaGenerateRule]
        $params setNumCutCols $cuts
        $via setViaParams $params
      }
      odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] $middle FOLLOWPIN
      incr added
    }
  }
}
puts "Rails: $added M1 rail pieces joined to M2"
