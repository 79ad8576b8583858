# ============================================================================
# checked_route.tcl  Global route with its overflow counted
# ============================================================================

# The router writes its congestion report only where overflow remains, so
# a report left by an earlier run is removed first, and the total of the
# router's final congestion table must agree with what the report holds.
# Returns the number of overflowed tiles.
proc checked_global_route {report args} {
  file delete -force $report
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args -congestion_report_file $report} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {$failed} {
    error $message
  }
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output]
  if {[llength $totals] == 0} {
    error "global route printed no final congestion table"
  }
  set total [lindex $totals end]
  if {[file exists $report]} {
    set channel [open $report]
    set overflowed [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  } elseif {$total == 0} {
    set overflowed 0
  } else {
    error "global route left an overflow of $total but wrote no congestion report"
  }
  puts "overflowed tiles after global route: $overflowed (total overflow $total)"
  if {$overflowed > $::env(OVERFLOW_LIMIT)} {
    error "global route left $overflowed overflowed tiles, more than $::env(OVERFLOW_LIMIT)"
  }
  return $overflowed
}
