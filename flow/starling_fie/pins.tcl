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

# Bus, clocks, resets and test south, under the column
set south [lsearch -all -inline -not -exact [ports {ahb_* *_clk *_rst_n scan_* test_mode}] $clock_port]
set_io_pin_constraint -pin_names $south -region bottom:$column
puts "Pins: column $column, channels $channel, [llength $south] pins south"
