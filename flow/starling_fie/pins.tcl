# Top pins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Derive the column and the channels from the pipe's size
set pipe NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FIE_PIPE)} {
    set pipe [$inst getMaster]
    break
  }
}
set pipe_width [expr {double([$pipe getWidth]) / $dbu}]
set pipe_height [expr {double([$pipe getHeight]) / $dbu}]
set margin $::env(FIE_CORE_MARGIN)
set column_left [expr {$margin + $pipe_width}]
set column_right [expr {$die_width - $margin - $pipe_width}]
set channel_bottom [expr {$margin + $pipe_height}]
set channel_top [expr {$die_height - $margin - $pipe_height}]
set column [format "%.3f-%.3f" $column_left $column_right]
set channel [format "%.3f-%.3f" $channel_bottom $channel_top]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Fix the core clock on M7 at the middle of the south edge, under the column
set clock_port [get_full_name [lindex [get_property [get_clocks $::env(FIE_CORE_CLOCK)] sources] 0]]
place_pin -pin_name $clock_port -layer M7 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Grid link north, over the column
set_io_pin_constraint -pin_names [ports {grid_*}] -region top:$column

# Particle link west and force link east, each through its channel
set_io_pin_constraint -pin_names [ports {part_*}] -region left:$channel
set_io_pin_constraint -pin_names [ports {force_*}] -region right:$channel

# Scan pins of the north pipes' chains north, over the column. The functional
# modes time a scan output at half the period, and the way from a north
# pipe's scan output to the south edge, 236 um under four repeaters, missed
# it by 3.7 ps (run 15). A pin belongs to the pipe that its net reaches,
# through buffers where the flow has put them.
proc pipe_of {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $::env(FIE_PIPE)} {
        return $inst
      }
      if {[string match BUF* [$master getName]]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return NULL
}
set north_scan {}
foreach name [ports {scan_in* scan_out*}] {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  # The pipes stand where the macro placement puts them, which comes after
  # the pins' constraints: pipe q in the north row where q / 2 is 0
  set pipe_inst [pipe_of $net]
  if {$pipe_inst ne "NULL" && [regexp {(\d+)$} [$pipe_inst getName] -> quadrant] && $quadrant / 2 == 0} {
    lappend north_scan $name
  }
}
if {[llength $north_scan] > 0} {
  set_io_pin_constraint -pin_names $north_scan -region top:$column
}

# Bus, clocks, resets and the other test pins south, under the column
set south [lsearch -all -inline -not -exact [ports {ahb_* *_clk *_rst_n scan_* test_mode}] $clock_port]
set south [lmap name $south {expr {$name in $north_scan ? [continue] : $name}}]
set_io_pin_constraint -pin_names $south -region bottom:$column
puts "Pins: column $column, channels $channel, [llength $south] pins south, [llength $north_scan] scan pins of the north pipes north"
