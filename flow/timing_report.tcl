# Worst setup and hold of one mode at one corner on extracted parasitics
# Run with: make timing-report

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set spef $::env(TIMING_SPEF)
set odb [file join $::env(RESULTS_DIR) $::env(TIMING_ODB)]
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    error "timing_report: cannot read $file"
  }
}

# Liberty of the corner
set lib_variables {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES}
if {![dict exists $lib_variables $corner]} {
  error "timing_report: unknown corner $corner (one of [dict keys $lib_variables])"
}
foreach lib $::env([dict get $lib_variables $corner]) {
  read_liberty $lib
}

read_db $odb

# Parasitics
# The SPEF is read before the SDC, so that the port budgets count from the
# clock arrivals on the extracted wires. It is read again after the SDC,
# because a set_load that follows the first arrival query is otherwise timed
# on the net models from before it.
read_spef $spef

# Constraints
# The flow's own copy of func.sdc leaves scan_en free. The report holds it
# as sign-off does, so the variable is cleared.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc [file join $::env(TEIDE_ROOT) constraints $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# Every net that loads a pin must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {[regexp -all {Found \d+} $report] != 2} {
  error "timing_report: cannot read report_parasitic_annotation"
}
set unannotated_pins [dict create]
foreach line [split $report \n] {
  dict set unannotated_pins [string map {\\ {}} [string trim $line]] 1
}
set unannotated {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  foreach pin $pins {
    if {[dict exists $unannotated_pins [string map {\\ {}} [$pin getName]]]} {
      lappend unannotated [$net getName]
      break
    }
  }
}
if {[llength $unannotated]} {
  error "timing_report: [llength $unannotated] nets without parasitics in $spef,\
    for example [lrange $unannotated 0 4]"
}

# Worst paths
set table [open $::env(TIMING_OUT) w]
foreach {check delay} {setup max hold min} {
  # A path from find_timing_paths is freed by the next call, so each is read at once
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "timing_report: no $check path in $mode at $corner"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  if {![string is double -strict $slack]} {
    error "timing_report: $check slack '$slack' in $mode at $corner is no number"
  }
  puts $table [join [list $mode $corner $check [format %.4f $slack] $from $to] \t]
  utl::info FLW 991 [format "%s %s: worst %s slack %.3f ns, %s to %s" $mode $corner $check $slack $from $to]
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > [file rootname $::env(TIMING_OUT)].$check.rpt
}
close $table
