# Rows around the macros
# Halos are kept small so that the channels and strips stay usable: rows stop
# 2 um above and below each macro, over its pin edge too, and 5 um beside it.
cut_rows -halo_width_x 5 -halo_width_y 2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Strips without pins
# A gap in a macro column that no pin edge faces is reached only along the
# gap, and the router took the nets of cells placed there straight over the
# banks, where Metal2 to Metal4 are blocked. Such gaps get a placement
# blockage. An SRAM has its pins on the bottom edge, so on top when mirrored.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] [$inst getOrient]]
}
set strips {}
dict for {x0 column} $columns {
  set column [lsort -integer -index 0 $column]
  set x1 [tcl::mathfunc::max {*}[lmap macro $column {lindex $macro 2}]]
  if {$x1 > [$core xMax] - 20 * $dbu} {
    set x1 [$core xMax]
  }
  set below_y [$core yMin]
  set below_pins 0
  foreach macro $column {
    lassign $macro y0 y1 - orient
    set pins_down [expr {$orient eq "R0"}]
    set gap [expr {$y0 - $below_y}]
    if {!$below_pins && !$pins_down && $gap > 0 && $gap < 100 * $dbu} {
      lappend strips [list $x0 $below_y $x1 $y0]
    }
    set below_y $y1
    set below_pins [expr {$orient eq "MX"}]
  }
}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] capture_place.tcl]

# The strips keep room for the spare groups placed in them, since the
# legalizer counts a cell under a blockage as out of its row.
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  set holes {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend holes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box xMax] + 2 * $dbu}]]
    }
  }
  set x $x0
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole hole_x0 hole_x1
    if {$hole_x0 > $x} {
      odb::dbBlockage_create $block $x $y0 $hole_x0 $y1
    }
    set x [expr {max($x, $hole_x1)}]
  }
  if {$x < $x1} {
    odb::dbBlockage_create $block $x $y0 $x1 $y1
  }
  utl::info FLW 912 [format "Strip blockage %.2f %.2f %.2f %.2f around %d spare cells" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength $holes]]
}
utl::info FLW 913 "[llength $strips] strips without pins blocked."
