# Antenna diodes at global route
# On r22's routed layout every gate that broke the antenna rule had its
# driver joined only through Metal4 or Metal5, and most had no diode on their
# net. On the global route most of them shared their lower metal with the
# driver and passed. The detailed router then put the layer change next to
# the driver and left the long run on the gate. So every gate whose
# cumulative ratio on the global route reaches TEIDE_ANTENNA_GRT_RATIO, with
# no diffusion counted, gets a diode beside it whatever its driver does.
# repair_antennas then takes what the LEF rules still find. Its -ratio_margin
# cannot stand in for the limit, because it acts on partial ratios only and
# the platform's metal rules are all cumulative (402 nets at r22's global
# route with a margin of 0 and of 50%).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Diode cell
set diode_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode_master $master
    }
  }
}
if {$diode_master eq ""} {
  utl::error FLW 923 "No antenna cell (CORE ANTENNACELL) in the libraries."
}
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set diode_width [$diode_master getWidth]

# Gates over the limit
# check_antennas prints each gate's cumulative ratio on every layer. The
# figure is metal over gate area whether or not a diffusion is joined, and
# only the limit it is held to changes. The report covers every net (about
# 220 MB at r22), and -verbose also prints the failing nets in full, so both
# go to files that are deleted once read. A line of another form stops the
# step, since the report's format is all that the selection rests on.
set limit $::env(TEIDE_ANTENNA_GRT_RATIO)
set report $::env(REPORTS_DIR)/grt_antennas_all.rpt
utl::redirectFileBegin $report.log
check_antennas -verbose -report_file $report
utl::redirectFileEnd
set failing [ant::antenna_violation_count]

set stream [open $report]
set gates 0
set worst {}
set pin ""
set layer ""
set ratio 0
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    "" -
    Net: -
    Partial {}
    Pin: {
      set pin [lindex $words 1]
      incr gates
    }
    Layer: {
      set layer [lindex $words 1]
    }
    Cumulative {
      set ratio [lindex $words 3]
    }
    Required {
      if {[lindex $words 3] eq "(Cumulative" && [lindex $words 4] eq "area)"
          && [string match Metal* $layer] && $ratio >= $limit
          && (![dict exists $worst $pin] || $ratio > [lindex [dict get $worst $pin] 0])} {
        dict set worst $pin [list $ratio $layer]
      }
    }
    default {
      close $stream
      utl::error FLW 924 "Unexpected line in $report: $line"
    }
  }
}
close $stream
if {$gates == 0} {
  utl::error FLW 924 "check_antennas reported no gate in $report."
}
file delete $report $report.log

# A diode makes its net route again, so gates on clock nets are left out and
# the tree keeps the routes that it was balanced on (12 gates on r22's tree
# database).
set clock_gates 0
dict for {name entry} $worst {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 926 "Antenna gate $name of the report is not in the design."
  }
  if {[[$iterm getNet] getSigType] eq "CLOCK"} {
    dict unset worst $name
    incr clock_gates
  }
}
utl::info FLW 925 "Antenna diodes: $failing nets break the LEF rules on the global route, and [expr {[dict size $worst] + $clock_gates}] of $gates gates reach a cumulative ratio of $limit with no diffusion counted ($clock_gates on clock nets left out)."

# Row below or above an SRAM pin
proc diode_row_place {rows x y macro_box diode_width} {
  set below [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site
    if {$x < $x0 || $x + $diode_width > $x1} continue
    if {$below && $y1 <= [$macro_box yMin]} {
      set gap [expr {[$macro_box yMin] - $y1}]
    } elseif {!$below && $y0 >= [$macro_box yMax]} {
      set gap [expr {$y0 - [$macro_box yMax]}]
    } else {
      continue
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [expr {$x0 + ($x - $x0) / $site * $site}] $y0 $orient]
    }
  }
  return [lrange $best 1 end]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Diodes beside the gates
# A diode starts against the gate's left edge, or in the row facing an SRAM
# pin, and the legalizer takes it to the nearest free site while every other
# cell is held.
log_cmd global_route -start_incremental
set diodes {}
set index 0
dict for {name entry} $worst {
  set iterm [$block findITerm $name]
  set inst [$iterm getInst]
  set diode [odb::dbInst_create $block $diode_master ANTENNA_GRT_[incr index]]
  if {[[$inst getMaster] isBlock]} {
    set pbox [$iterm getBBox]
    set x [expr {([$pbox xMin] + [$pbox xMax] - $diode_width) / 2}]
    set place [diode_row_place $rows $x [$pbox yMin] [$inst getBBox] $diode_width]
    if {$place eq ""} {
      set place [list $x [$pbox yMin] R0]
    }
    lassign $place x y orient
  } else {
    set box [$inst getBBox]
    set x [expr {[$box xMin] - $diode_width}]
    set y [$box yMin]
    set orient [$inst getOrient]
  }
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm $diode_pin] connect [$iterm getNet]
  lappend diodes [list $diode $iterm $entry]
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ANTENNA_GRT_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Distance from each gate
set list [open $::env(REPORTS_DIR)/grt_antenna_diodes.txt w]
puts $list "# gate ratio layer diode distance_um"
set near 0
set farthest 0
foreach entry $diodes {
  lassign $entry diode iterm worst_entry
  set dbox [$diode getBBox]
  set pbox [$iterm getBBox]
  set distance [expr {double(abs([$dbox xMin] + [$dbox xMax] - [$pbox xMin] - [$pbox xMax])
                       + abs([$dbox yMin] + [$dbox yMax] - [$pbox yMin] - [$pbox yMax])) / 2 / $dbu}]
  if {$distance <= 5} {
    incr near
  }
  set farthest [expr {max($farthest, $distance)}]
  puts $list [format "%s %s %s %.1f" [$iterm getName] $worst_entry [$diode getName] $distance]
}
close $list
utl::info FLW 927 [format "Antenna diodes: %d placed, %d within 5 um of their gate, the farthest %.1f um away." \
  [llength $diodes] $near $farthest]

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# Violations by the LEF rules
# No jumpers. They change the guides, which the detailed router does not
# keep to, while a diode beside the gate holds whatever layers it takes.
log_cmd repair_antennas [$diode_master getName] -diode_only -allow_congestion \
  -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
