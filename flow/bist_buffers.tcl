# BIST buffers
# Each SRAM's BIST inputs get a buffer of their own beside the pins. The
# MBIST controllers' buses reach every macro, and the fanout repair of
# placement drives the pins of both banks of a channel from one buffer, in
# r25 up to 649 um away and often in another channel, behind one or two
# banks. At sign-off A_BIST_WEN of banks 0 and 1 read 0.969 ns at typ
# against the macro's 0.476 ns (r22). A net whose driver and other loads all
# lie within 40 um of the macro's pins on it is left as it is.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bist_master [[ord::get_db] findMaster sg13g2_buf_2]
set bist_reach [expr {40 * $dbu}]

proc bist_pin_xy {iterm} {
  set box [$iterm getBBox]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set bist_buffers 0
set bist_nets 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]

  # BIST inputs by net, the BIST clock aside
  set by_net {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![string match *_BIST_* $pin] || [string match *_CLK $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict lappend by_net [$net getName] $iterm
  }

  dict for {name iterms} $by_net {
    set net [$block findNet $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [bist_pin_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]

    # Tied inputs and nets that stay beside the macro
    set tied 0
    set local 1
    foreach term [$net getITerms] {
      if {[$term getInst] eq $macro} continue
      if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
        set tied 1
      }
      lassign [bist_pin_xy $term] x y
      if {abs($x - $centre_x) + abs($y - $centre_y) > $bist_reach} {
        set local 0
      }
    }
    if {$tied || $local} continue
    incr bist_nets

    # The buffer goes in the row outside the pin edge, at the middle of the
    # pins, eight pins at most to a buffer for the fanout limit
    set up [expr {$centre_y > ([$macro_box yMin] + [$macro_box yMax]) / 2}]
    set place_y [expr {$up ? [$macro_box yMax] : [$macro_box yMin] - [$bist_master getHeight]}]
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [bist_pin_xy $iterm] 0] $iterm}]]
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
      set group [lrange $sorted $first [expr {$first + 7}]]
      set group_x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      set buffer [odb::dbInst_create $block $bist_master "bist_buffer_$bist_buffers"]
      set output [odb::dbNet_create $block "bist_net_$bist_buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach entry $group {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$group_x - [$bist_master getWidth] / 2}] $place_y
      $buffer setPlacementStatus PLACED
      incr bist_buffers
    }
  }
}
utl::info FLW 962 "$bist_buffers BIST buffers beside the SRAM pins of $bist_nets nets."
