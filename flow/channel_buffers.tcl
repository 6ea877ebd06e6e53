# Channel buffers
# A net that reaches the channels of two bank pairs in one column was routed
# straight over the bank between them, where only Metal5 is open. Such a net
# gets a buffer in each channel, which drives the loads in that channel, so
# that the net itself runs in the spine. The buffer goes to the middle of its
# loads' pins rather than the channel's mouth: 145 buffers stacked at the
# mouth of the west upper channel made the detailed router's worst spot (r21).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channels: a mirrored macro below with its pins up, one in R0 above with its
# pins down, in one column
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] [$inst getOrient]]
}
set channels {}
dict for {x0 column} $columns {
  set column [lsort -integer -index 0 $column]
  set x1 [tcl::mathfunc::max {*}[lmap macro $column {lindex $macro 2}]]
  for {set k 1} {$k < [llength $column]} {incr k} {
    lassign [lindex $column [expr {$k - 1}]] - below_y1 - below_orient
    lassign [lindex $column $k] above_y0 - - above_orient
    if {$below_orient eq "MX" && $above_orient eq "R0"} {
      lappend channels [list $x0 $below_y1 $x1 $above_y0 $x0]
    }
  }
}
utl::info FLW 960 "[llength $channels] macro channels."

# An SRAM pin lies just inside the macro's edge, so a pin within a micron of
# the channel counts as in it
proc channel_of {channels x y} {
  set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      return $index
    }
    incr index
  }
  return -1
}

# Nets with loads in two or more channels of one column
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[string match spare_* [$net getName]]} continue
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK GATE}} {
      set clock 1
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set channel [channel_of $channels $x $y]
    if {$channel >= 0} {
      dict lappend loads $channel $iterm
    }
  }
  if {$clock} continue
  set by_column {}
  foreach channel [dict keys $loads] {
    dict lappend by_column [lindex $channels $channel 4] $channel
  }
  set split {}
  dict for {column list} $by_column {
    if {[llength $list] > 1} {
      foreach channel $list {
        lappend split $channel [dict get $loads $channel]
      }
    }
  }
  if {[llength $split]} {
    lappend candidates $net $split
  }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffers 0
set margin [expr {10 * $dbu}]
foreach {net split} $candidates {
  foreach {channel iterms} $split {
    lassign [lindex $channels $channel] x0 y0 x1 y1
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    set place_x [expr {min(max($sum_x / $count, $x0 + $margin), $x1 - $margin)}]
    set place_y [expr {min(max($sum_y / $count, $y0 + $margin), $y1 - $margin)}]
    set buffer [odb::dbInst_create $block $buffer_master "channel_buffer_$buffers"]
    set output [odb::dbNet_create $block "channel_net_$buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$place_x - [$buffer_master getWidth] / 2}] $place_y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
utl::info FLW 961 "[expr {[llength $candidates] / 2}] nets reach more than one channel of a column, $buffers channel buffers."
