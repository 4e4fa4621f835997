# Flat reference for the port budgets

# Clock arrivals {scene {early late}} at a pin
proc flat_arrivals {clock pin} {
  set found {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    with_output_to_variable text [list report_arrival -scene $name -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      dict set found $name [list $early $late]
    }
  }
  return $found
}

# Read a pipe's register count and mean latency for each scene
proc flat_pipe_latency {directory partition} {
  set figures {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set corner [expr {$name in {slow typical fast} ? $name : "slow"}]
    set path [file join $directory ${partition}_${corner}_aged_clock.txt]
    if {![file readable $path]} {
      error "flat reference: $path is missing"
    }
    set stream [open $path]
    set values {}
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
        dict set values $key $value
      }
    }
    close $stream
    foreach key {registers early_ps late_ps} {
      if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
        error "flat reference: $path has no $key"
      }
    }
    dict set figures $name $values
  }
  return $figures
}

# List the clock drivers from the root down to a pin
proc flat_clock_chain {pin} {
  set chain {}
  set current $pin
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $current]
    if {[llength $net] == 0} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      break
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set chain [linsert $chain 0 [get_full_name $cell]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set current [lindex $inputs 0]
    foreach input $inputs {
      if {[sta::is_clock $input]} {
        set current $input
        break
      }
    }
  }
  return $chain
}

# Build the reference: the flat mean at each scene, an input reference and
# the pipes' clock pins with their arrivals. Flat timing counts the budgets
# from the register nearest the mean clock arrival over every register, and
# the pipes hold most of them. The top sees a pipe as a view, so the mean is
# rebuilt from the pipes' clock pins and the mean latency inside a pipe, which
# the pipe's view session writes for each corner.
proc flat_reference {clock partition directory} {
  set pipes [get_cells -quiet -filter "ref_name == $partition"]
  if {[llength $pipes] == 0} {
    error "flat reference: no instance of $partition"
  }
  set inside [flat_pipe_latency $directory $partition]

  # Top registers, without macros and clock gates as flat timing counts them
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict set registers [get_full_name $pin] [flat_arrivals $clock $pin]
    }
  }

  # Pipe clock pins
  set pins {}
  foreach pipe $pipes {
    set pin [get_pins [get_full_name $pipe]/$clock]
    dict set pins [get_full_name $pipe] [list $pin [flat_arrivals $clock $pin] [flat_clock_chain $pin]]
  }

  # Mean and half spread at each scene. With flat_reference_pipes_at_top,
  # each pipe counts at the top's own mean, where the timing ECO's pads on
  # the pipes' feeds will bring it.
  set means {}
  set halves {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set sum 0.0
    set count 0
    dict for {label arrivals} $registers {
      if {[dict exists $arrivals $name]} {
        lassign [dict get $arrivals $name] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
      }
    }
    set top_mean [expr {$sum / $count}]
    set pipe_count [dict get $inside $name registers]
    set pipe_mid [expr {([dict get $inside $name early_ps] + [dict get $inside $name late_ps]) / 2.0}]
    set pipe_half [expr {([dict get $inside $name late_ps] - [dict get $inside $name early_ps]) / 2.0}]
    set pin_half 0.0
    dict for {label entry} $pins {
      lassign [dict get [lindex $entry 1] $name] early late
      set pipe_mean [expr {($early + $late) / 2.0 + $pipe_mid}]
      if {[info exists ::flat_reference_pipes_at_top] && $::flat_reference_pipes_at_top} {
        set pipe_mean $top_mean
      }
      set sum [expr {$sum + $pipe_count * $pipe_mean}]
      set count [expr {$count + $pipe_count}]
      set pin_half [expr {$pin_half + ($late - $early) / 2.0 / [dict size $pins]}]
    }
    dict set means $name [expr {$sum / $count}]
    dict set halves $name [expr {$pin_half + $pipe_half}]
  }

  # Input reference: the top register whose early and late arrivals come
  # nearest those of a pipe register at the mean, at every scene. Input
  # paths get no reconvergence credit, so only its arrivals count. Within
  # 2 ps of the nearest, the register behind the fewest cells listed in
  # flat_reference_avoid is taken.
  set ranked {}
  foreach label [dict keys $registers] {
    set arrivals [dict get $registers $label]
    set off 0.0
    foreach scene [sta::scenes] {
      set name [$scene name]
      if {![dict exists $arrivals $name]} {
        set off 1e9
        break
      }
      lassign [dict get $arrivals $name] early late
      set mean [dict get $means $name]
      set half [dict get $halves $name]
      set off [expr {max($off, abs($early - ($mean - $half)), abs($late - ($mean + $half)))}]
    }
    lappend ranked [list $off $label]
  }
  set avoid {}
  if {[info exists ::flat_reference_avoid]} {
    set avoid $::flat_reference_avoid
  }
  set best ""
  set best_behind 0
  set first_off ""
  foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
    lassign $entry off label
    if {$off >= 1e9 || ($first_off ne "" && $off > $first_off + 2.0)} {
      break
    }
    if {$first_off eq ""} {
      set first_off $off
    }
    set behind 0
    if {[llength $avoid] > 0} {
      foreach driver [flat_clock_chain [get_pins $label]] {
        if {$driver in $avoid} {
          incr behind
        }
      }
    }
    if {$best eq "" || $behind < $best_behind} {
      set best $label
      set best_off $off
      set best_behind $behind
    }
    if {$behind == 0} {
      break
    }
  }
  if {$best eq ""} {
    error "flat reference: no top register of $clock has a clock arrival"
  }
  if {$best_off > 10.0} {
    error [format "flat reference: the nearest top register lies %.1f ps off the flat reference" $best_off]
  }
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "Flat reference: %s mean %.1f ps, half spread %.1f ps, inputs from %s (%.1f ps off)" \
      $name [dict get $means $name] [dict get $halves $name] $best $best_off]
  }
  # Shift the input delays by what the register misses: its late arrival at
  # the slow scene for setup, its early arrival at the fast one for hold
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set slow [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
  set fast [expr {"fast" in $scenes ? "fast" : [lindex $scenes end]}]
  set arrivals [dict get $registers $best]
  set input_max [expr {[dict get $means $slow] + [dict get $halves $slow] - [lindex [dict get $arrivals $slow] 1]}]
  set input_min [expr {[dict get $means $fast] - [dict get $halves $fast] - [lindex [dict get $arrivals $fast] 0]}]
  return [dict create clock $clock means $means halves $halves inside $inside pins $pins input [get_pins $best] \
    input_max $input_max input_min $input_min]
}

# Words for set_input_delay from the flat reference
proc flat_input {reference} {
  list -clock [dict get $reference clock] -reference_pin [dict get $reference input]
}

# Shifts {max_shift min_shift} of the input delays from the flat reference
proc flat_input_shifts {reference} {
  list [dict get $reference input_max] [dict get $reference input_min]
}

# Words and offsets {words max_shift min_shift} for set_output_delay on
# ports. The reference is the clock pin of the pipe that shares the least
# clock path with the pipes that launch into the ports, the earliest of them
# where several share as little, and the shifts add
# the latency inside it: the early one at the slow scene for setup, the late
# one at the fast scene for hold. Each is only right at its own scene, and
# the other scene's check of the same kind comes out easier.
proc flat_output {reference ports} {
  set pins [dict get $reference pins]
  set sources {}
  foreach start [get_fanin -to $ports -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {[llength $cell] == 1 && [dict exists $pins [get_full_name $cell]]} {
      lappend sources [get_full_name $cell]
    }
  }
  set chosen ""
  set chosen_shared 0
  foreach label [lsort [dict keys $pins]] {
    set chain [lindex [dict get $pins $label] 2]
    set shared 0
    foreach source [lsort -unique $sources] {
      set other [lindex [dict get $pins $source] 2]
      set common 0
      while {$common < [llength $chain] && $common < [llength $other] \
          && [lindex $chain $common] eq [lindex $other $common]} {
        incr common
      }
      set shared [expr {max($shared, $common)}]
    }
    set early [lindex [dict get [lindex [dict get $pins $label] 1] [lindex [lmap scene [sta::scenes] {$scene name}] 0]] 0]
    if {$chosen eq "" || $shared < $chosen_shared || ($shared == $chosen_shared && $early < $chosen_early)} {
      set chosen $label
      set chosen_shared $shared
      set chosen_early $early
    }
  }
  lassign [dict get $pins $chosen] pin arrivals
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set slow [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
  set fast [expr {"fast" in $scenes ? "fast" : [lindex $scenes end]}]
  set inside [dict get $reference inside]
  set means [dict get $reference means]
  lassign [dict get $arrivals $slow] early late
  set slow_early [expr {[dict get $means $slow] - ($early + $late) / 2.0 \
    - ([dict get $inside $slow late_ps] - [dict get $inside $slow early_ps]) / 2.0}]
  lassign [dict get $arrivals $fast] early late
  set fast_late [expr {[dict get $means $fast] - ($early + $late) / 2.0 \
    + ([dict get $inside $fast late_ps] - [dict get $inside $fast early_ps]) / 2.0}]
  list [list -clock [dict get $reference clock] -reference_pin $pin] [expr {-$slow_early}] [expr {-$fast_late}]
}
