# Deliberately wrong for make check-decap-spares-bad: half of the decap cells and one spare group removed in memory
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

# Spare group nearest the core center, which has neighbors on every side
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set group ""
set group_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} continue
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $center_x, ([$box yMin] + [$box yMax]) / 2.0 - $center_y)}]
  if {$group eq "" || $distance < $group_distance} {
    set group $number
    set group_distance $distance
  }
}
set spare_removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spare_removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_${group}_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "info  removed $decap_removed of [llength $decaps] decap cells and spare group $group ($spare_removed cells)"
