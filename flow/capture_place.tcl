# SRAM capture registers
# Each SRAM output is captured in a flop beside its pin, since the read takes
# 6.8 ns of the 8.47 ns cycle at the slow corner. Left to the global placer,
# the capture flops went to their loads in the spine, up to 1.6 mm from the
# macro, and the read paths missed by 0.57 ns after the tree (r8). They are
# placed here in the rows nearest the pin edge, each as near its pin as the
# rows allow, and held FIRM through global placement. place_repair.tcl
# lets them go again, so that legalization and repair treat them as any cell.

source [file join [file dirname [info script]] capture_flops.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Row pieces as {x0 x1 y orient site_width}
set capture_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend capture_pieces [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}

# Cells already placed (spares) as row intervals, keyed by row y
set capture_taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend capture_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set capture_by_macro {}
foreach entry [capture_flops] {
  lassign $entry macro iterm flop
  dict lappend capture_by_macro [$macro getName] $entry
}

set capture_count 0
dict for {macro_name entries} $capture_by_macro {
  set macro [$block findInst $macro_name]
  set mbox [$macro getBBox]
  set macro_cy [expr {([$mbox yMin] + [$mbox yMax]) / 2}]

  # Pins on the top edge face the rows above, pins on the bottom the rows below
  set sorted {}
  foreach entry $entries {
    lassign $entry - iterm flop
    set pbox [$iterm getBBox]
    lappend sorted [list [expr {([$pbox xMin] + [$pbox xMax]) / 2}] [expr {([$pbox yMin] + [$pbox yMax]) / 2}] $flop]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set pin_y [lindex $sorted 0 1]
  set up [expr {$pin_y > $macro_cy}]

  # Row heights in the channel that the pin edge faces, nearest first, each
  # with its pieces under the macro
  set heights {}
  foreach piece $capture_pieces {
    lassign $piece x0 x1 y
    if {$x1 <= [$mbox xMin] || $x0 >= [$mbox xMax]} continue
    if {$up && $y >= [$mbox yMax]} {
      dict lappend heights [expr {$y - [$mbox yMax]}] $piece
    } elseif {!$up && $y < [$mbox yMin]} {
      dict lappend heights [expr {[$mbox yMin] - $y}] $piece
    }
  }
  set rows {}
  foreach distance [lsort -integer [dict keys $heights]] {
    lappend rows [dict get $heights $distance]
  }
  if {[llength $rows] < 2} {
    utl::error FLW 970 "No two rows face the pins of $macro_name."
  }

  # Each flop goes to the free place nearest its pin in the six rows nearest
  # the pin edge. Spare groups can take much of the first row, since a group
  # whose grid point lies over a bank goes to the row beside it.
  foreach pin $sorted {
    lassign $pin px py flop
    set master [$flop getMaster]
    set width [$master getWidth]
    set best ""
    foreach pieces [lrange $rows 0 5] {
      foreach piece $pieces {
        lassign $piece x0 x1 y orient site
        set x [capture_fit capture_taken $y [expr {$px - $width / 2}] $width $x0 $x1 $site]
        if {$x eq ""} continue
        set cost [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 971 "No room beside $macro_name for [$flop getName]."
    }
    lassign $best - x y orient
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict lappend capture_taken $y [list $x [expr {$x + $width}]]
  }
  incr capture_count [llength $sorted]
  utl::info FLW 972 [format "%-40s %3d capture flops %s the macro" $macro_name [llength $sorted] [expr {$up ? "above" : "below"}]]
}
utl::info FLW 973 "$capture_count SRAM capture flops placed beside their pins."

# MBIST compare flops
# Each wrapper's sticky fail flop closes the compare of its capture flops.
# Left to the global placer, every one went to the core MBIST controller, up
# to 1.76 mm from its macro (r22), and the compare of the low crossing SRAM
# missed setup by 2.4 ns at sign-off (r21). Each goes beside the middle of its
# port's capture flops and is held FIRM like them.
set compare_count 0
foreach entry [compare_flops] {
  lassign $entry macro flop port
  set prefix [string range [$macro getName] 0 end-[string length ".u_macro"]]
  set sum 0
  set count 0
  foreach capture [dict get $capture_by_macro [$macro getName]] {
    set capture_flop [lindex $capture 2]
    set name [$capture_flop getName]
    if {[string first "${prefix}." $name] != 0} continue
    if {![string match "${port}dout_q*" [string range $name [string length "${prefix}."] end]]} continue
    incr sum [lindex [$capture_flop getLocation] 0]
    incr count
  }
  if {!$count} {
    utl::error FLW 977 "No capture flop of [$flop getName] beside [$macro getName]."
  }
  set target [expr {$sum / $count}]
  set mbox [$macro getBBox]
  set up [expr {[lindex [[lindex [dict get $capture_by_macro [$macro getName]] 0 2] getLocation] 1] > [$mbox yMax]}]
  set width [[$flop getMaster] getWidth]
  set best ""
  foreach piece $capture_pieces {
    lassign $piece x0 x1 y orient site
    if {$x1 <= [$mbox xMin] || $x0 >= [$mbox xMax]} continue
    set distance [expr {$up ? $y - [$mbox yMax] : [$mbox yMin] - $y}]
    if {$distance < 0 || $distance > 40 * $dbu} continue
    set x [capture_fit capture_taken $y [expr {$target - $width / 2}] $width $x0 $x1 $site]
    if {$x eq ""} continue
    set cost [expr {abs($x - $target) + $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $orient]
    }
  }
  if {$best eq ""} {
    utl::error FLW 978 "No room beside [$macro getName] for [$flop getName]."
  }
  lassign $best - x y orient
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  dict lappend capture_taken $y [list $x [expr {$x + $width}]]
  incr compare_count
}
utl::info FLW 979 "$compare_count MBIST compare flops placed beside their capture flops."
