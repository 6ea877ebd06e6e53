# Channel buffers
# A net that reaches the channels of two bank pairs in one column was routed
# straight over the bank between them, where only Metal5 is open. Such a net
# gets a buffer at the spine end of each channel, which drives the loads in
# that channel, so that the net itself runs in the spine.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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
  set mouth_x [expr {$x0 - [$core xMin] < [$core xMax] - $x1 ? $x1 - 15 * $dbu : $x0 + 15 * $dbu}]
  for {set k 1} {$k < [llength $column]} {incr k} {
    lassign [lindex $column [expr {$k - 1}]] - below_y1 - below_orient
    lassign [lindex $column $k] above_y0 - - above_orient
    if {$below_orient eq "MX" && $above_orient eq "R0"} {
      lappend channels [list $x0 $below_y1 $x1 $above_y0 $mouth_x [expr {($below_y1 + $above_y0) / 2}] $x0]
    }
  }
}
utl::info FLW 960 "[llength $channels] macro channels."

proc channel_of {channels x y} {
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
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
    lassign [[$iterm getInst] getLocation] x y
    set channel [channel_of $channels $x $y]
    if {$channel >= 0} {
      dict lappend loads $channel $iterm
    }
  }
  if {$clock} continue
  set by_column {}
  foreach channel [dict keys $loads] {
    dict lappend by_column [lindex $channels $channel 6] $channel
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
foreach {net split} $candidates {
  foreach {channel iterms} $split {
    lassign [lindex $channels $channel] - - - - mouth_x mouth_y
    set buffer [odb::dbInst_create $block $buffer_master "channel_buffer_$buffers"]
    set output [odb::dbNet_create $block "channel_net_$buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$mouth_x - [$buffer_master getWidth] / 2}] $mouth_y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
utl::info FLW 961 "[expr {[llength $candidates] / 2}] nets reach more than one channel of a column, $buffers channel buffers."
