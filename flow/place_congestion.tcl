# Congestion of the detailed placement at a global route estimate
# Routing here only measures congestion: the database is not written back.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TEIDE_ROOT)/flow/timing_summary.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
timing_summary "global route estimate"

# Overflow in the bank channels
# A channel lies between the pin edges of a bank pair: the top of the MX bank
# below and the bottom of the R0 bank above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] < [[$block getCoreArea] xCenter] ? "west" : "east"}]
  if {[$inst getOrient] eq "MX"} {
    dict lappend lower $key $box
  } else {
    dict lappend upper $key $box
  }
}
set channels {}
dict for {side boxes} $lower {
  foreach box $boxes {
    set above ""
    foreach candidate [dict get $upper $side] {
      if {[$candidate yMin] >= [$box yMax] && ($above eq "" || [$candidate yMin] < [$above yMin])} {
        set above $candidate
      }
    }
    if {$above ne ""} {
      lappend channels [list [$box xMin] [$box yMax] [$box xMax] [$above yMin]]
    }
  }
}

set congestion [open $reports/place_congestion.rpt]
set text [read $congestion]
close $congestion
set in_channels 0
set overflow 0
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  incr overflow
  set x [expr {($x0 + $x1) / 2.0 * $dbu}]
  set y [expr {($y0 + $y1) / 2.0 * $dbu}]
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
      incr in_channels
    }
  }
}
utl::info FLW 953 "[llength $channels] bank channels, $in_channels of $overflow overflowing gcells inside them."
