# Deliberately wrong for make check-decap-spares-bad: half of the decap cells and the spare groups around the core center removed in memory
set block [ord::get_db_block]

# Decap, widest first
# Taking the wider half removes at least half of the decap sites, so the
# coverage falls below 50% whatever it was.
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    lappend decaps [list [$master getWidth] $inst]
  }
}
set decaps [lsort -integer -decreasing -index 0 $decaps]
set decap_removed [expr {([llength $decaps] + 1) / 2}]
foreach item [lrange $decaps 0 [expr {$decap_removed - 1}]] {
  odb::dbInst_destroy [lindex $item 1]
}

# Spare groups around the core center
# The group nearest the center goes with every group within 200 um of it, so
# that the hole is wider than the 150 um reach at any grid pitch up to 200 um.
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set group_x {}
set group_y {}
set group_count {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} continue
  set box [$inst getBBox]
  dict lappend group_x $number [expr {([$box xMin] + [$box xMax]) / 2.0}]
  dict lappend group_y $number [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set middle ""
set middle_distance 0
dict for {number xs} $group_x {
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set ys [dict get $group_y $number]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set group_center $number [list $x $y]
  set distance [expr {hypot($x - $center_x, $y - $center_y)}]
  if {$middle eq "" || $distance < $middle_distance} {
    set middle $number
    set middle_distance $distance
  }
}
lassign [dict get $group_center $middle] middle_x middle_y
set groups {}
dict for {number center} $group_center {
  lassign $center x y
  if {hypot($x - $middle_x, $y - $middle_y) <= 200.0 * [$block getDbUnitsPerMicron]} {
    lappend groups $number
  }
}

set spare_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number] && $number in $groups} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spare_removed
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_([0-9]+)_} [$net getName] -> number] && $number in $groups} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "info  removed $decap_removed of [llength $decaps] decap cells and spare groups $groups ($spare_removed cells)"
