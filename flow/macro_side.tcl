# Cells on the side of an SRAM where their loads are
# No vertical layer crosses an SRAM (it blocks Metal1 to Metal4, and its
# Metal5 straps leave no room), so a wire from one side of an SRAM to the
# other goes round its end, which placement estimates and repairs do not see:
# they count the straight line across the macro.
#
# macro_between tells whether an SRAM stands between two points: the two lie
# within its width, one above and one below it. An SRAM's own pins lie just
# inside its edge, so each box is a micron shorter at both pin edges: a pin on
# the far edge of its own SRAM counts as across it.
#
# Sourced by flow/cts_repair.tcl, flow/place_repair.tcl and
# flow/global_route.tcl.

proc macro_side_boxes {} {
  set ::macro_boxes {}
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [expr {[$box yMin] + $micron}] [$box xMax] [expr {[$box yMax] - $micron}]]
    }
  }
}
macro_side_boxes

proc macro_between {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) >= $left && max($x0, $x1) <= $right && $bottom >= min($y0, $y1) && $top <= max($y0, $y1)} {
      return 1
    }
  }
  return 0
}

# Middle of a group of loads, or the load nearest it when it falls in a macro
proc loads_centre {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set nearest [lindex [lsort -integer -index 0 [lmap load $loads {
        list [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}] [lindex $load 0] [lindex $load 1]
      }]] 0]
      return [lrange $nearest 1 2]
    }
  }
  return [list $x $y]
}

# Whether a point lies inside an SRAM
proc macro_side_inside {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Points grouped by side of the SRAMs, the largest group first
proc macro_side_groups {points} {
  set sides {}
  foreach point $points {
    set index 0
    set found -1
    foreach side $sides {
      if {![macro_between {*}[lrange $point 0 1] {*}[lrange [lindex $side 0] 0 1]]} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} {
      lappend sides [list $point]
    } else {
      lset sides $found end+1 $point
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 [lmap side $sides {list [llength $side] $side}]] {lindex $entry 1}]
}

proc macro_side_term_xy {term} {
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc macro_side_bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Crossings of a cell at (x, y): its driver and each load that an SRAM parts
# from it
proc macro_side_crossings {x y driver loads} {
  set count 0
  foreach point [concat [list $driver] $loads] {
    if {[macro_between $x $y {*}[lrange $point 0 1]]} {
      incr count
    }
  }
  return $count
}

# Signal buffers, inverters and delay cells with SRAMs between them and their
# nets' other pins. r27's global route overflowed at the one exit of the
# channel between the ring SRAM and the low crossing SRAM, where 41 cells had
# both their input and their output net leaving the channel: placement
# buffers of the low crossing SRAM's A_DIN pins 150 to 200 um away across the
# macro, the drivers of the BIST buffers of the crossing SRAMs, and hold cells
# of the repair after the tree. Each such cell is moved to the middle of its
# largest group of loads, to the nearest point of that group's box, or to its
# driver, whichever leaves the fewest crossings (the shortest move of those),
# and only if that is fewer than where it stands. Clock tree
# cells (flow/cts_repair.tcl moves those), port buffers, the BIST buffers
# beside their pins, spares and fixed cells stay. The caller legalizes.
# Returns the moved cells' names.
proc signal_cells_to_load_side {} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
    set name [$inst getName]
    if {[regexp {^(clkbuf_|delaybuf_|clkload|input|output|bist_buffer_|spare)} $name]} continue
    set in ""
    set out ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set out [$term getNet] }
      if {[$term isInputSignal]} { set in [$term getNet] }
    }
    if {$in eq "" || $in eq "NULL" || $out eq "" || $out eq "NULL"} continue
    if {[$in getSigType] ne "SIGNAL" || [$out getSigType] ne "SIGNAL"} continue

    set driver ""
    foreach term [$in getITerms] {
      if {[$term isOutputSignal]} { set driver [macro_side_term_xy $term] }
    }
    foreach bterm [$in getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [macro_side_bterm_xy $bterm] }
    }
    if {$driver eq ""} continue
    set loads {}
    foreach term [$out getITerms] {
      if {[$term isInputSignal]} { lappend loads [macro_side_term_xy $term] }
    }
    foreach bterm [$out getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [macro_side_bterm_xy $bterm] }
    }
    if {![llength $loads]} continue

    lassign [$inst getLocation] x y
    set best [macro_side_crossings $x $y $driver $loads]
    if {$best == 0} continue
    set main [lindex [macro_side_groups $loads] 0]
    set xs [lmap load $main {lindex $load 0}]
    set ys [lmap load $main {lindex $load 1}]
    set nearest [list \
      [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
      [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
    set target ""
    set best_move 0
    foreach candidate [list $nearest [loads_centre $main] $driver] {
      if {[macro_side_inside {*}$candidate]} continue
      set count [macro_side_crossings {*}$candidate $driver $loads]
      set move [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
      if {$count < $best || ($target ne "" && $count == $best && $move < $best_move)} {
        set best $count
        set best_move $move
        set target $candidate
      }
    }
    if {$target eq ""} continue
    $inst setLocation [expr {[lindex $target 0] - [$master getWidth] / 2}] [lindex $target 1]
    lappend moved $name
  }
  return $moved
}

# Count of signal buffers, inverters and delay cells that an SRAM parts from
# their driver or a load, for the log
proc signal_cells_across {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
    if {[regexp {^(clkbuf_|delaybuf_|clkload)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set across 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[macro_between $x $y {*}[macro_side_term_xy $other]]} { set across 1 }
      }
    }
    incr count $across
  }
  return $count
}

proc signal_cells_side_pass {stage} {
  set before [signal_cells_across]
  set moved [signal_cells_to_load_side]
  utl::info FLW 968 "Signal cells moved to the side of their loads ($stage): [llength $moved] of $before with an SRAM between them and a pin of their nets ([lrange $moved 0 9])"
  return $moved
}
