# Landing checks on the globally placed and repaired design
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply, in every mode.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

# A deliberately damaged design, for the cases that must fail
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(REPORTS_DIR)/place_checks_$::env(CHECK_MODE).txt w]

proc fail {message} {
  upvar failures failures report report
  lappend failures $message
  puts $report "FAIL $message"
  puts "FAIL $message"
}

proc pass {message} {
  upvar report report
  puts $report "pass $message"
  puts "pass $message"
}

# Constraints of one mode, as sign-off reads them
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set mode $::env(CHECK_MODE)
set sdc $::env(TEIDE_ROOT)/constraints/$mode.sdc
utl::redirectStringBegin
set read_error [catch {
  read_sdc $sdc
  if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    read_sdc $::env(CHECK_EXTRA_SDC)
  }
} message]
set log [utl::redirectStringEnd]
puts $log
if {$read_error} {
  fail "$mode: $sdc does not read: $message"
}
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $log]
if {[llength $warnings]} {
  fail "$mode: reading the SDC warned: [lindex $warnings 0] ([llength $warnings] in all)"
} elseif {!$read_error} {
  pass "$mode: SDC read without warnings"
}

# Unconstrained endpoints and ports
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks
set log [string trim [utl::redirectStringEnd]]
# Spare flops have their clock pins tied, so they are left out of the
# unclocked list. A warning stays if anything else remains under it.
set blocks {}
foreach line [split $log \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match Warning:* $line] || ![llength $blocks]} {
    lappend blocks [list $line]
  } else {
    lset blocks end [concat [lindex $blocks end] [list $line]]
  }
}
set problems {}
foreach block_lines $blocks {
  set items [lrange $block_lines 1 end]
  set kept [lsearch -all -inline -not -glob $items spare_*]
  if {[llength $items] && ![llength $kept]} continue
  lappend problems [lindex $block_lines 0] {*}$kept
}
if {[llength $problems]} {
  set summary [lsearch -all -inline -glob $problems Warning:*]
  fail "$mode: check_setup: [join $summary {; }] ([llength $problems] lines)"
  puts $report $log
} else {
  pass "$mode: check_setup clean"
}

# Macros: fixed, inside the core, on the placement grid, apart
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, 14 expected"
}
set legal 1
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    set legal 0
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
    set legal 0
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the placement grid"
    set legal 0
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]"
    set legal 0
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
      set legal 0
    }
  }
}
if {$legal} {
  pass "[llength $macros] macros fixed, inside the core, on the grid and apart"
}

# Supplies: every supply pin on VDD or VSS, and the grid in one piece
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$open < 5} {
        fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on $expected"
      }
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins unconnected in all"
} else {
  pass "every supply pin on VDD or VSS"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  } else {
    pass "$net grid in one piece"
  }
}

close $report
if {[llength $failures]} {
  puts "place checks: [llength $failures] failed"
  exit 1
}
puts "place checks: all passed"
