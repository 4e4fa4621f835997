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
