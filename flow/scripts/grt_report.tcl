# Mend slew once more on a level without a timing ECO. Timing repair upsized
# the inverters behind weak full-adder outputs after the slew repair, and
# three of them read up to 141 ps at sign-off against the 90 ps limit.
if {$::env(FIE_GRT_SLEW_AFTER_TIMING)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(FIE_GRT_SLEW_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

# Global route figures
source $::env(FIE_FLOW)/scripts/stage_report.tcl
stage_report 5_1_grt

# Add the overflow of the last congestion table in the running log
set log [open $::env(LOG_DIR)/5_1_grt.tmp.log]
set overflow ""
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
close $log
if {$overflow eq ""} {
  error "global route report: no congestion table in the log"
}
set report [open $::env(FIE_BUILD)/5_1_grt_report.txt a]
puts $report "overflow $overflow"
close $report
puts "Report: overflow $overflow"

# Every SRAM pin reached: each connected signal pin of an SRAM has a route
# guide of its net on the pin's layer over the pin's shape. A pin without
# one was left out of its net's route, and detailed routing would miss it.
set block [ord::get_db_block]
set sram_pins 0
set single_pins 0
set unreached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FIE_SRAM)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }

    # Skip a pin alone on its net, such as an unread data output, which has nothing to reach
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr single_pins
      continue
    }
    incr sram_pins
    set guides [$net getGuides]
    set reached 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        # The pin's shape in the layout, after the instance's placement
        set transform [$inst getTransform]
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        foreach guide $guides {
          if {[[$guide getLayer] getName] eq [$layer getName] && [[$guide getBox] intersects $rect]} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set report [open $::env(FIE_BUILD)/5_1_grt_report.txt a]
puts $report "sram_pins $sram_pins"
puts $report "sram_pins_unreached [llength $unreached]"
puts $report "sram_pins_alone $single_pins"
close $report
puts "Report: [expr {$sram_pins - [llength $unreached]}] of $sram_pins SRAM pins reached by their nets' route guides, $single_pins alone on their nets"
if {$sram_pins == 0} {
  error "global route report: no connected SRAM pin found"
}
if {[llength $unreached] > 0} {
  error "global route report: [llength $unreached] SRAM pins without a route guide on their layer, such as [join [lrange $unreached 0 4] {, }]"
}
