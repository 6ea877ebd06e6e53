# What a timing ECO changed, instance by instance

proc instance_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc instance_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set pins [[$iterm getMTerm] getName] [$net getName]
  }
  return $pins
}

# Master, place and signal nets of every instance
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [instance_place $inst] [instance_pins $inst]]
  }
  return $snapshot
}

# Instances of the snapshot with the same master and place as then
proc unchanged_instances {snapshot} {
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [instance_place $inst]} {
      lappend unchanged $inst
    }
  }
  return $unchanged
}

# Sets the PLACED ones of the instances LOCKED and returns them
proc lock_placed {insts} {
  set locked {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Signal nets whose routing no longer fits: every net of an instance that was
# added, removed, resized or moved, and both nets of a pin that changed net.
# The counts go to the log.
proc changed_nets {snapshot} {
  set block [ord::get_db_block]
  set names [dict create]
  set added [dict create]
  set resized 0
  set moved 0
  set reconnected 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [instance_place $inst]
    set pins [instance_pins $inst]
    if {![dict exists $snapshot $name]} {
      dict incr added [lindex $place 0]
      foreach net [dict values $pins] {
        dict set names $net 1
      }
      continue
    }
    lassign [dict get $snapshot $name] old_place old_pins
    dict unset snapshot $name
    if {$old_place ne $place} {
      if {[lindex $old_place 0] ne [lindex $place 0]} {
        incr resized
      } else {
        incr moved
      }
      foreach net [concat [dict values $old_pins] [dict values $pins]] {
        dict set names $net 1
      }
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      if {$old_net ne $net} {
        incr reconnected
        foreach changed [list $old_net $net] {
          if {$changed ne ""} {
            dict set names $changed 1
          }
        }
      }
    }
  }

  # What is left of the snapshot was removed
  set removed [dict size $snapshot]
  dict for {name entry} $snapshot {
    foreach net [dict values [lindex $entry 1]] {
      dict set names $net 1
    }
  }

  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set added_text {}
  dict for {master count} $added {
    lappend added_text "$count $master"
  }
  utl::info FLW 980 [format "ECO: %d cells added (%s), %d removed, %d resized, %d moved, %d pins reconnected; %d nets to route again." \
    [tcl::mathop::+ 0 {*}[dict values $added]] [join $added_text ", "] $removed $resized $moved $reconnected [llength $nets]]
  return $nets
}

# Pin name, limit and value of each pin that report_check_types lists
proc limit_report {args} {
  sta::redirect_string_begin
  report_check_types {*}$args -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} \
           $line -> name limit value slack]} {
      lappend pins [list $name $limit $value]
    } elseif {[string match *VIOLATED* $line] || [string match *(MET)* $line]} {
      error "limit_report: cannot read '$line'"
    }
  }
  return $pins
}

# Worst ratio of value to limit over the pins of a net at every corner
proc net_limit_ratio {net} {
  set worst 0.0
  foreach scene $::env(CORNERS) {
    foreach entry [limit_report -max_slew -max_capacitance -net $net -scenes $scene -max_count 1000] {
      lassign $entry name limit value
      set worst [expr {max($worst, $value / $limit)}]
    }
  }
  return $worst
}

# Nets with a pin over its slew or capacitance limit at any corner, as a
# dict of net name to its driver pin, whether the driver is over, and the
# other pins over
proc limit_nets {} {
  set count 2000
  set nets [dict create]
  foreach scene $::env(CORNERS) {
    foreach check {max_slew max_capacitance} {
      set entries [limit_report -$check -scenes $scene -max_count $count]
      if {![llength $entries]} {
        error "limit_nets: no $check pins reported at $scene"
      }
      lassign [lindex $entries end] name limit value
      if {[llength $entries] == $count && $value > $limit} {
        error "limit_nets: more than $count pins over their $check limit at $scene"
      }
      foreach entry $entries {
        lassign $entry name limit value
        if {$value <= $limit} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach net_iterm [$net getITerms] {
          if {[$net_iterm isOutputSignal]} {
            set driver $net_iterm
          }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set key [$net getName]
        if {![dict exists $nets $key]} {
          dict set nets $key [dict create driver $driver driver_over 0 over {}]
        }
        if {$iterm eq $driver} {
          dict set nets $key driver_over 1
        } else {
          dict with nets $key {
            if {$iterm ni $over} {
              lappend over $iterm
            }
          }
        }
      }
    }
  }
  return $nets
}

# Stronger cells of the same family (sg13g2_buf_1 to _2, _4, _8, _16),
# weakest first, without the cells that the flow does not use
proc stronger_cells {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    return {}
  }
  set cells {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> size] || $size <= $drive} continue
    if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} continue
    dict set cells $size $name
  }
  set ordered {}
  foreach size [lsort -integer [dict keys $cells]] {
    lappend ordered [dict get $cells $size]
  }
  return $ordered
}

# Sizes up the driver of each net over a limit to the weakest cell that
# brings the net within 1 - margin of its limits, on the parasitics in place.
# Returns the nets that no size brings within.
proc size_limit_drivers {margin tag} {
  set sized 0
  set left {}
  dict for {name entry} [limit_nets] {
    set driver [dict get $entry driver]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set net [get_nets -of_objects [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]]
    set fixed 0
    foreach cell [stronger_cells $master] {
      replace_cell [$inst getName] $cell
      if {[net_limit_ratio $net] <= 1.0 - $margin} {
        set fixed 1
        incr sized
        break
      }
    }
    if {!$fixed} {
      replace_cell [$inst getName] $master
      lappend left $name
    }
  }
  utl::info FLW 988 "$tag: $sized drivers sized up, [llength $left] nets left over a limit."
  return $left
}

# Buffers the pins over a limit on each net: all loads beside the driver
# when the driver itself is over, else the pins over at their centre.
# insert_buffer crashed (signal 11 in makeNewInstName) without -load_pins,
# and the names are given for the same reason.
proc buffer_limit_nets {names cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [limit_nets]
  set inserted 0
  foreach name $names {
    if {![dict exists $nets $name]} continue
    set driver [dict get $nets $name driver]
    set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set net [get_nets -of_objects $driver_pin]
    if {[dict get $nets $name driver_over] || ![llength [dict get $nets $name over]]} {
      set pins {}
      foreach pin [get_pins -of_objects $net] {
        if {$pin ne $driver_pin} {
          lappend pins $pin
        }
      }
      lassign [$driver getAvgXY] ok x y
    } else {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [dict get $nets $name over] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [expr {$sum_x / [llength $pins]}]
      set y [expr {$sum_y / [llength $pins]}]
    }
    incr inserted
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name limit_buffer_$inserted -net_name limit_net_$inserted
  }
  utl::info FLW 989 "ECO: $inserted $cell inserted on nets that no driver size brings within their limits."
}

# The load pins of a net driven by PIN, and the buffer that insert_buffer
# put in front of them. With one load pin insert_buffer takes its own path
# (RSZ-0069) and need not keep the names, so the buffer is found as the new
# driver of the first load pin.
proc insert_clock_buffer {net pins cell x y name} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  set buffer ""
  foreach net_iterm [[$iterm getNet] getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set buffer [$net_iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
    utl::error FLW 932 "insert_clock_buffer: no $cell found driving [get_full_name [lindex $pins 0]]"
  }
  # The buffer's output net is a clock net like the one that it was cut from
  [$iterm getNet] setSigType CLOCK
  return $buffer
}

# The legal place for MASTER nearest to (X, Y) (database units), within
# RADIUS rows up and down: a gap of whole sites in a row between cells that
# are neither fill nor decap (the pass takes those out beside new cells).
# Hard placement blockages count as cells. Returns {x y orient}, or {} if no
# row within reach has room. Left to the legalizer, two clock buffers of a
# first try went 147 and 197 um from their gates, which stand in a 72 um gap
# between hard blockages along bank 5's SRAM.
proc free_place_near {master x y radius} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $radius * [$box dy]} continue
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set busy [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach entry $rows {
      lassign $entry row x0 y0 x1 y1
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      if {![[$inst getMaster] isBlock]} {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $name] || [string match DECAP_* [$inst getName]]} continue
      }
      dict lappend busy $y0 [list [$box xMin] [$box xMax]]
    }
  }
  # Hard placement blockages, such as those along the bank SRAMs' top edges
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach entry $rows {
      lassign $entry row x0 y0 x1 y1
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      dict lappend busy $y0 [list [$box xMin] [$box xMax]]
    }
  }
  set best {}
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    set site [[$row getSite] getWidth]
    set intervals [expr {[dict exists $busy $y0] ? [lsort -integer -index 0 [dict get $busy $y0]] : {}}]
    set start $x0
    foreach interval [concat $intervals [list [list $x1 $x1]]] {
      lassign $interval from to
      set end [expr {min($from, $x1)}]
      # The gap from start to end, in whole sites of the row
      set first [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($end - $width - $x0) / $site) * $site}]
      if {$last >= $first} {
        set want [expr {$x0 + (($x - $x0) / $site) * $site}]
        set place [expr {min(max($want, $first), $last)}]
        set cost [expr {abs($place - $x) + abs($y0 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $place $y0 [$row getOrient]]
        }
      }
      set start [expr {max($start, $to)}]
    }
  }
  return [lrange $best 1 end]
}

# Clock gates whose output slew is over LIMIT ns (the worst corner loaded).
# The tree builder puts the first buffer of a gated tree at the centre of its
# registers, and a gate that placement left far from them drives that wire
# alone: on r38's routed database four packet-buffer gates stood about
# 220 um from it, with 1.46 to 2.02 ns of slew at the slow corner (the next
# gate 0.21 ns), up to 322 fF on a gate output, and their registers about
# 1.1 ns later than the mean. Each such gate gets a CELL beside it, which
# takes over the gate's output net and its wire; the gate drives the buffer
# alone on a new net. The long net keeps its name, so that its extracted
# parasitics stand for the buffer's load until the next extraction. Returns
# {name x y} of each buffer.
proc clock_gate_buffers {limit cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 932 "clock_gate_buffers: no master $cell"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { set in_pin [$mterm getName] } else { set out_pin [$mterm getName] }
  }
  set inserted {}
  foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    set slew [get_property [sta::find_pin [$inst getName]/GCLK] slew_max]
    if {$slew <= $limit} continue
    set net [$gclk getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set name ${prefix}_gate_[expr {[llength $inserted] + 1}]
    set buffer [odb::dbInst_create $block $master $name]
    set gate_net [odb::dbNet_create $block ${name}_in]
    $gate_net setSigType CLOCK
    $gclk disconnect
    $gclk connect $gate_net
    [$buffer findITerm $in_pin] connect $gate_net
    [$buffer findITerm $out_pin] connect $net
    lassign [$inst getLocation] x y
    set place [free_place_near $master $x $y 4]
    if {$place eq ""} {
      utl::warn FLW 928 "No gap for $cell within four rows of [$inst getName]: the legalizer places it."
      set place [list $x $y [$inst getOrient]]
    }
    lassign $place x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inserted [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lassign [$inst getLocation] gate_x gate_y
    utl::info FLW 933 [format "%s (%s) %.1f um from clock gate %s, whose output slew was %.3f ns, for %d loads" \
      $name $cell [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}] [$inst getName] $slew $loads]
  }
  return $inserted
}

# Register clock pins whose slew is over LIMIT ns (the worst corner loaded):
# each gets a CELL beside it on its own. On r38's routed database one
# register hung on an upper net of the tree, about 430 um from its driver,
# at 0.193 ns at the slow corner and 157.65 ps at typical. Returns {name x y}
# of each buffer.
proc clock_pin_buffers {limit cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    lassign [$iterm getAvgXY] ok x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set buffer [insert_clock_buffer [get_nets -of_objects $pin] [list $pin] $cell $x $y \
      ${prefix}_pin_[expr {[llength $inserted] + 1}]]
    set place [free_place_near [$buffer getMaster] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] 4]
    if {$place ne ""} {
      lassign $place place_x place_y orient
      $buffer setOrient $orient
      $buffer setLocation $place_x $place_y
    }
    lappend inserted [list [$buffer getName] $x $y]
    utl::info FLW 934 [format "%s (%s) beside register clock pin %s, whose slew was %.3f ns" \
      [$buffer getName] $cell [get_full_name $pin] $slew]
  }
  return $inserted
}

# Gate pins whose cumulative antenna ratio on a metal layer of the routed
# wires reaches FRACTION of the ratio required there. On r38's layout the
# kit's deck, with the diode counted layer by layer, found one gate at
# 200.07 against 200 (fanout36190/A), which check_antennas put at 199.38 on
# Metal2: its figure leaves out the gate's own Metal1. The report of every
# net goes to a file that is deleted once read; a line of another form stops
# the step, since the selection rests on its format. Returns a dict of pin
# name to {ratio required layer}.
proc near_limit_antenna_gates {fraction report} {
  utl::redirectFileBegin $report.log
  check_antennas -verbose -report_file $report
  utl::redirectFileEnd
  set stream [open $report]
  set gates 0
  set near [dict create]
  set pin ""
  set layer ""
  set ratio 0
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      "" -
      Net: -
      Partial {}
      Pin: {
        set pin [lindex $words 1]
        incr gates
      }
      Layer: {
        set layer [lindex $words 1]
      }
      Cumulative {
        set ratio [lindex $words 3]
      }
      Required {
        set required [lindex $words 2]
        if {[lindex $words 3] eq "(Cumulative" && [lindex $words 4] eq "area)"
            && [string match Metal* $layer] && $required > 0 && $ratio >= $fraction * $required
            && (![dict exists $near $pin] || $ratio > [lindex [dict get $near $pin] 0])} {
          dict set near $pin [list $ratio $required $layer]
        }
      }
      default {
        close $stream
        utl::error FLW 935 "Unexpected line in $report: $line"
      }
    }
  }
  close $stream
  if {$gates == 0} {
    utl::error FLW 935 "check_antennas reported no gate in $report."
  }
  file delete $report $report.log
  return $near
}

# A diode beside each gate of GATES (a dict from near_limit_antenna_gates),
# against its left edge; the legalizer then takes it to a free site. Returns
# the new instances.
proc antenna_diodes_beside {gates prefix} {
  set block [ord::get_db_block]
  set diode_master ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        set diode_master $master
      }
    }
  }
  if {$diode_master eq ""} {
    utl::error FLW 936 "No antenna cell (CORE ANTENNACELL) in the libraries."
  }
  foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }
  set diodes {}
  dict for {name entry} $gates {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 936 "Antenna gate $name of the report is not in the design."
    }
    set inst [$iterm getInst]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      utl::warn FLW 938 "Antenna gate $name is on a clock net and gets no diode."
      continue
    }
    set diode [odb::dbInst_create $block $diode_master ${prefix}_[expr {[llength $diodes] + 1}]]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    $diode setOrient [expr {[[$inst getMaster] isBlock] ? "R0" : [$inst getOrient]}]
    $diode setLocation [expr {[$box xMin] - [$diode_master getWidth]}] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect [$iterm getNet]
    lappend diodes $diode
    lassign $entry ratio required layer
    utl::info FLW 937 [format "%s beside %s: cumulative ratio %.2f of %.2f on %s" \
      [$diode getName] $name $ratio $required $layer]
  }
  return $diodes
}
