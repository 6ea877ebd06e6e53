# Block pins: the wide interfaces on the north edge in the order of
# flow/pin_order.txt, test and MBIST pins on the south edge under the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

set pin_layer Metal2
set track_pitch 0.48
set pin_size {0.30 1.00}

proc pin_x {x pitch} {
  return [expr {round($x / $pitch) * $pitch}]
}

# North order
set north {}
set order_file [open $::env(TEIDE_PIN_ORDER)]
while {[gets $order_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend north $line
}
close $order_file

set south {test_mode scan_en}
foreach port {scan_in scan_out} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend south "$port\[$bit\]"
  }
}
lappend south mbist_start mbist_done
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south "mbist_fail\[$bit\]"
}

# Every port exactly once
set listed [lsort [concat $north $south]]
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 920 "A pin is listed twice in the pin order or the south list."
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$listed ne $ports} {
  set missing {}
  foreach port $ports {
    if {$port ni $listed} {
      lappend missing $port
    }
  }
  set extra {}
  foreach port $listed {
    if {$port ni $ports} {
      lappend extra $port
    }
  }
  utl::error FLW 921 "Pin lists and ports differ. Unlisted: $missing. Unknown: $extra."
}

# North edge, evenly over the core width
set count [llength $north]
set pitch [expr {($core_x1 - $core_x0) / $count}]
set index 0
foreach name $north {
  set x [pin_x [expr {$core_x0 + ($index + 0.5) * $pitch}] $track_pitch]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_y1] -pin_size $pin_size -force_to_die_boundary
  incr index
}

# South edge, centred at a 20 um pitch
set south_pitch 20.0
set south_x0 [expr {($core_x0 + $core_x1) / 2.0 - [llength $south] * $south_pitch / 2.0}]
set index 0
foreach name $south {
  set x [pin_x [expr {$south_x0 + ($index + 0.5) * $south_pitch}] $track_pitch]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_y0] -pin_size $pin_size -force_to_die_boundary
  incr index
}

utl::info FLW 922 "Placed [llength $north] pins north at [format %.2f $pitch] um and [llength $south] south."
