# Violations left by detailed routing

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 996 "no router violation report $report"
}
set fh [open $report]
set violations [regexp -all -line {^violation type: } [read $fh]]
close $fh
utl::info FLW 997 "detailed routing: $violations violations left ($report)"

# A trial may go on with violations, a sign-off build may not
if {$violations > 0 && [info exists ::env(TEIDE_SIGNOFF_BUILD)] && $::env(TEIDE_SIGNOFF_BUILD) eq "1"} {
  utl::error FLW 998 "detailed routing left $violations violations in a sign-off build"
}
