# Final figures
# Read the extracted parasitics into each corner on its own. Read once, the
# fast corner kept the slow one's wires and its hold was several ps off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

source $::env(FIE_FLOW)/scripts/stage_report.tcl
stage_report 6_final

# Report each link's worst setup at the slow corner and hold at the fast
# corner, on the budgets that the constraints give in the flow
if {[info exists ::env(FIE_PORT_FIGURES)] && $::env(FIE_PORT_FIGURES) ne ""} {
  set figures [open $::env(FIE_BUILD)/6_final_ports.txt w]
  puts $figures [format "%-12s %10s %10s" link setup_ps hold_ps]
  foreach {link patterns} $::env(FIE_PORT_FIGURES) {
    set ports [get_ports $patterns]
    set inputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : ""}}] {}]
    set outputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : ""}}] {}]
    set slacks {}
    foreach {delay scene} {max slow min fast} {
      set worst ""
      foreach {side group} [list -from $inputs -to $outputs] {
        if {[llength $group] == 0} {
          continue
        }
        foreach path_end [find_timing_paths $side $group -path_delay $delay -scenes $scene -group_path_count 1] {
          set slack [expr {[$path_end slack] * 1e12}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst eq ""} {
        error "final report: no timed path at $link ($delay, $scene)"
      }
      lappend slacks $worst
    }
    puts $figures [format "%-12s %10.1f %10.1f" $link {*}$slacks]
    puts [format "Ports: %s setup %.1f ps at slow, hold %.1f ps at fast" $link {*}$slacks]
  }
  close $figures
}
