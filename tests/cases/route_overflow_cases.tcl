# ============================================================================
# route_overflow_cases.tcl  Bad router outputs for checked_route.tcl
# ============================================================================

# Each case replaces the router by a stub that prints what a bad run would
# print, and the check must stop on it. Prints one line a case and exits 1
# if any case passed.

set ::env(OVERFLOW_LIMIT) 2
source $::env(FLOW_DIR)/checked_route.tcl

set table_head {Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow}
proc stub_table {total} {
  return "[set ::table_head]\nTotal           340423        148382           43.59%             0 /  1 /  $total"
}

set cases {
  hidden_overflow {
    puts [stub_table 5]
  }
  no_table {
    puts "the router printed nothing of its congestion"
  }
  over_limit {
    puts [stub_table 3]
    set channel [open $report w]
    puts $channel "violation type: Horizontal congestion\nviolation type: Horizontal congestion\nviolation type: Vertical congestion"
    close $channel
  }
}

set report /tmp/route_overflow_case.rpt
set passed 0
foreach {name body} $cases {
  proc global_route {args} "upvar #0 report report\n$body"
  if {[catch {checked_global_route $report -allow_congestion} message]} {
    puts "case $name: stopped ($message)"
  } else {
    puts "case $name: PASSED, which it must not"
    incr passed
  }
}
file delete -force $report
exit [expr {$passed > 0}]
