# SRAM capture flops back beside their pins after detailed placement
# capture_place.tcl puts each capture flop beside its pin and holds it there
# through global placement; place_repair.tcl then lets it go, and the
# legalizer can push it away from a crowded pin edge. On the placement with
# the bank channels of 130 and 170 um (trial of this commit, 4 threads) it
# moved u_link_sram.dout_q[24] 23 um down, to 47 um from its pin (limit 40
# in check_floorplan.tcl). A capture flop that ends farther than
# TEIDE_CAPTURE_KEEP um from its pin goes to the free place nearest its pin in
# the six rows that face the pin edge, which keeps the placement legal: the
# place is on a row and its sites, clear of every placed cell and of the
# hard placement blockages. Run as POST_DETAIL_PLACE_TCL, after the flow's
# detailed placement.

source [file join [file dirname [info script]] capture_flops.tcl]

proc capture_keep {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]

  # Row pieces as {x0 x1 y orient site_width}, and the placed cells of each row
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # A hard placement blockage takes its part of every row it covers
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set bbox [$blockage getBBox]
    foreach piece $pieces {
      lassign $piece x0 x1 y - - y_top
      if {$y < [$bbox yMax] && $y_top > [$bbox yMin] && $x0 < [$bbox xMax] && $x1 > [$bbox xMin]} {
        dict lappend taken $y [list [$bbox xMin] [$bbox xMax]]
      }
    }
  }

  set moved 0
  set stuck {}
  foreach entry [capture_flops] {
    lassign $entry macro iterm flop
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set fbox [$flop getBBox]
    set distance [expr {abs(([$fbox xMin] + [$fbox xMax]) / 2 - $px) + abs(([$fbox yMin] + [$fbox yMax]) / 2 - $py)}]
    if {$distance <= $limit} continue
    if {[$flop getPlacementStatus] ne "PLACED"} {
      lappend stuck [$flop getName]
      continue
    }

    # The flop's own place is free for the search
    set y_old [$fbox yMin]
    set kept {}
    foreach interval [dict get $taken $y_old] {
      if {[lindex $interval 0] != [$fbox xMin]} {
        lappend kept $interval
      }
    }
    dict set taken $y_old $kept

    # Rows facing the pin edge, nearest first
    set mbox [$macro getBBox]
    set up [expr {$py > ([$mbox yMin] + [$mbox yMax]) / 2}]
    set heights {}
    foreach piece $pieces {
      lassign $piece x0 x1 y
      if {$x1 <= [$mbox xMin] || $x0 >= [$mbox xMax]} continue
      if {$up && $y >= [$mbox yMax]} {
        dict lappend heights [expr {$y - [$mbox yMax]}] $piece
      } elseif {!$up && $y < [$mbox yMin]} {
        dict lappend heights [expr {[$mbox yMin] - $y}] $piece
      }
    }
    set width [[$flop getMaster] getWidth]
    set best ""
    foreach height [lrange [lsort -integer [dict keys $heights]] 0 5] {
      foreach piece [dict get $heights $height] {
        lassign $piece x0 x1 y orient site
        set x [capture_fit taken $y [expr {$px - $width / 2}] $width $x0 $x1 $site]
        if {$x eq ""} continue
        set cost [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
      }
    }
    if {$best eq "" || [lindex $best 0] >= $distance} {
      dict lappend taken $y_old [list [$fbox xMin] [$fbox xMax]]
      lappend stuck [$flop getName]
      continue
    }
    lassign $best - x y orient
    utl::info FLW 974 [format "Capture flop %s from %.1f to %.1f um of its pin." [$flop getName] \
      [expr {double($distance) / $dbu}] [expr {double([lindex $best 0]) / $dbu}]]
    $flop setOrient $orient
    $flop setLocation $x $y
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr moved
  }
  utl::info FLW 975 "$moved capture flops moved back beside their pins, [llength $stuck] left where they are[expr {[llength $stuck] ? ": [lrange $stuck 0 4]" : ""}]."
}

capture_keep $::env(TEIDE_CAPTURE_KEEP)
