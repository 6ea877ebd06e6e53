# Electrical pass on the routed database after the timing ECO
# Run by make eco after flow/eco.tcl, or alone with make eco-electrical.
#
# The timing ECO sizes and buffers on the extraction taken before its own
# route. Its route, its antenna diodes and the cells that its legalizer puts
# back leave misses that it no longer sees: r33's ECO ended with A_MEN of
# both crossing SRAMs at 0.6002 ns against the macro's 0.5952 (driver
# _150304_ sg13g2_nor2b_1, sized up by the ECO and put back because its
# legalizer moved it 37.8 um) and three sg13g2_buf_2 outputs at 606 to 620 fF
# against 600 on 1.2 to 2.1 mm nets. This pass times the ECO's own final
# extraction, mends every pin over a slew or capacitance limit, routes what
# changed, and extracts again, up to TEIDE_ELECTRICAL_PASSES times.
# Clock nets are left out of that mend (eco_nets.tcl, limit_nets), so each
# pass also gives a clock gate whose output slew is over TEIDE_CLOCK_GATE_SLEW
# and a register clock pin over TEIDE_CLOCK_SLEW an sg13g2_buf_8 of their own
# in the nearest gap (the tree's sg13g2_buf_16 did not fit beside all four
# gates of r38, which stand in a 72 um gap between hard blockages)
# (r38: bank 5's slot 1 gate drove 322 fF against 300, and the registers of
# four gates came about 1.1 ns later than the mean), and a gate near its
# antenna limit on the routed wires a diode (TEIDE_ANTENNA_ROUTED_FRACTION).
#
# Reads 5_4_eco.odb and the ECO's SPEFs (5_4_eco_after.*.spef); writes
# 5_route.odb and 5_route.sdc, which finish takes, and 5_5_electrical.*.spef.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(TEIDE_ROOT) flow eco_nets.tcl]

load_design 5_4_eco.odb 3_place.sdc

# Worst setup and hold at each corner, and the pins over a limit
proc electrical_summary {tag} {
  set worst [dict create]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [get_property $path slack]
      dict set worst $corner.$check $slack
      utl::info FLW 971 [format "%s: %s %s worst %.3f ns, %s to %s" $tag $corner $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 972 [format "%s: %d slew and %d capacitance violations" $tag $slew $cap]
  foreach {check name} {max_slew slew max_capacitance capacitance} {
    foreach scene $::env(CORNERS) {
      foreach entry [limit_report -$check -scenes $scene -max_count 50] {
        lassign $entry pin limit value
        if {$value <= $limit} continue
        utl::info FLW 973 [format "%s: %s %s %s %.4f against %.4f" $tag $scene $name $pin $value $limit]
      }
    }
  }
  dict set worst violations [expr {$slew + $cap}]
  return $worst
}

# Parasitics of the routed wires, each corner from its own SPEF
proc read_corner_spefs {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.$corner.spef
  }
}

proc extract_spef {odb stem} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF_STEM) $stem
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    [file join $::env(TEIDE_ROOT) flow extract_spef.tcl] >@ stdout 2>@ stderr
}

# Buffers over the pins of a net over a limit: the pins over on one macro
# get a buffer of their own at their centre, so that two SRAMs fed by one
# gate get one each, beside their pins; other pins over share one at their
# centre. A driver over its limit with no load over gets one buffer at the
# centre of its loads, which halves the wire that it drives. NETS is a dict
# from limit_nets, read before any change that leaves estimates pending.
# insert_buffer is given the load pins and names (eco_nets.tcl,
# buffer_limit_nets).
proc buffer_over_pins {nets names cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted {}
  foreach name $names {
    if {![dict exists $nets $name]} continue
    set driver [dict get $nets $name driver]
    set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set net [get_nets -of_objects $driver_pin]
    set groups [dict create]
    set over [dict get $nets $name over]
    if {[llength $over]} {
      foreach iterm $over {
        set inst [$iterm getInst]
        set key [expr {[[$inst getMaster] isBlock] ? [$inst getName] : "cells"}]
        dict lappend groups $key $iterm
      }
    } else {
      foreach iterm [[$driver getNet] getITerms] {
        if {$iterm ne $driver} {
          dict lappend groups loads $iterm
        }
      }
    }
    dict for {key iterms} $groups {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [expr {$sum_x / [llength $pins] / $dbu}]
      set y [expr {$sum_y / [llength $pins] / $dbu}]
      set index [expr {[llength $inserted] + 1}]
      insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
      # With one load pin insert_buffer takes its own path (RSZ-0069) and
      # need not keep the names, so the buffer is found as the new driver of
      # the first load pin
      set buffer ""
      foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [[$iterm getInst] getName]
        }
      }
      if {$buffer eq "" || [[[[ord::get_db_block] findInst $buffer] getMaster] getName] ne $cell} {
        utl::error FLW 969 "buffer_over_pins: no $cell found driving [[[lindex $iterms 0] getInst] getName] on $name"
      }
      lappend inserted [list $buffer $x $y]
      utl::info FLW 974 [format "%s (%s) on %s for %d pins of %s at (%.1f, %.1f)" \
        $buffer $cell $name [llength $pins] $key $x $y]
    }
  }
  return $inserted
}

# Endpoints under the hold margin at any corner, on the parasitics loaded
# now (the last extraction): a dict from pin name to its worst hold slack.
# Ports are left out, since no cell of the block drives into them.
proc hold_miss_pins {margin} {
  set pins [dict create]
  foreach scene $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[llength [get_ports -quiet $name]]} continue
      set slack [get_property $path slack]
      if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
        dict set pins $name $slack
      }
    }
  }
  return $pins
}

# Worst setup slack into a pin over every corner, on the parasitics loaded now
proc pin_setup_slack {name} {
  set worst ""
  foreach scene $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $name] -scenes $scene \
                        -group_path_count 1] 0]
    if {$path eq ""} {
      return ""
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A delay cell between each hold-miss pin and its net, placed at the net's
# driver. repair_timing -hold left r41's two misses (fast hold -0.019 and
# -0.015 ns at A_ADDR[8] and A_ADDR[5] of the link SRAM, each behind an
# sg13g2_buf_2) unchanged in all three passes, since it times on estimates
# once it starts, on which both met. PINS comes from hold_miss_pins, read on
# the extraction before the pass changed anything; a pin whose driver the
# repair has since replaced, or whose setup slack (read then too, in SETUP)
# is under TEIDE_HOLD_DELAY_SETUP ns, gets none, and the log says so.
proc hold_delay_cells {pins setup snapshot cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted {}
  dict for {name slack} $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 945 [format "%s (hold %.3f ns): its net %s has no driving cell, no delay cell." \
        $name $slack [$net getName]]
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {![dict exists $snapshot $driver_name]} {
      utl::info FLW 946 "$name: driven by $driver_name, which the hold repair added, no delay cell."
      continue
    }
    set setup_slack [dict get $setup $name]
    if {$setup_slack eq "" || $setup_slack < $::env(TEIDE_HOLD_DELAY_SETUP)} {
      utl::warn FLW 945 [format "%s (hold %.3f ns): setup slack %s ns, under %s, no delay cell." \
        $name $slack $setup_slack $::env(TEIDE_HOLD_DELAY_SETUP)]
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set index [expr {[llength $inserted] + 1}]
    set pin [get_pins $name]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    # With one load pin insert_buffer need not keep the names (RSZ-0069):
    # the cell is found as the new driver of the pin
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [[$other getInst] getName]
      }
    }
    if {$buffer eq "" || [[[[ord::get_db_block] findInst $buffer] getMaster] getName] ne $cell} {
      utl::error FLW 947 "hold_delay_cells: no $cell found driving $name"
    }
    lappend inserted [list $buffer $x $y]
    utl::info FLW 946 [format "%s (%s) ahead of %s: hold %.3f ns, setup %.3f ns, driver %s at (%.1f, %.1f)" \
      $buffer $cell $name $slack $setup_slack $driver_name $x $y]
  }
  return $inserted
}

# Takes out the decap beside each added or resized cell (as flow/eco.tcl
# does, TEIDE_ECO_DECAP_CLEAR um across and two rows up and down), so that
# the legalizer finds room near it
proc clear_decap_beside {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear_x [expr {$::env(TEIDE_ECO_DECAP_CLEAR) * $dbu}]
  set clear_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
                     [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
  }
  set cleared 0
  foreach decap [$block getInsts] {
    if {![string match DECAP_* [$decap getName]]} continue
    set dbox [$decap getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$dbox xMax] > $x0 && [$dbox xMin] < $x1 && [$dbox yMax] > $y0 && [$dbox yMin] < $y1} {
        odb::dbInst_destroy $decap
        incr cleared
        break
      }
    }
  }
  return $cleared
}

set ::clock_tree_built 1
read_corner_spefs $::env(RESULTS_DIR)/5_4_eco_after
read_sdc $::env(TEIDE_SDC)
set_propagated_clock [all_clocks]
set_thread_count 1
set before [electrical_summary "before the electrical pass"]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set move_limit [expr {$::env(TEIDE_ECO_MOVE_LIMIT) * $dbu}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_electrical_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) \
  -drc_report_iter_step 5 -verbose 1]
set routed_any 0
set summary $before

# Clock gate outputs and register clock pins over their slew targets
proc clock_slew_items {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    set slew [get_property [sta::find_pin [$inst getName]/GCLK] slew_max]
    if {$slew > $::env(TEIDE_CLOCK_GATE_SLEW)} {
      incr count
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $::env(TEIDE_CLOCK_SLEW)} {
      incr count
    }
  }
  return $count
}

for {set pass 1} {$pass <= $::env(TEIDE_ELECTRICAL_PASSES)} {incr pass} {
  set hold_miss [expr {[dict get $summary fast.hold] < 0 || [dict get $summary slow.hold] < 0}]
  set clock_items [clock_slew_items]
  set antenna_gates [near_limit_antenna_gates $::env(TEIDE_ANTENNA_ROUTED_FRACTION) \
    $::env(REPORTS_DIR)/5_5_electrical_antennas_all.rpt]
  utl::info FLW 939 [format "electrical pass %d: %d clock gates or clock pins over their slew targets, %d gates at %.0f%% of their antenna ratio or more." \
    $pass $clock_items [dict size $antenna_gates] [expr {100 * $::env(TEIDE_ANTENNA_ROUTED_FRACTION)}]]
  if {[dict get $summary violations] == 0 && !$hold_miss && $clock_items == 0 && [dict size $antenna_gates] == 0} {
    utl::info FLW 975 "electrical pass $pass: no pin over a limit, no hold miss, no clock or antenna item, nothing to change."
    break
  }
  set tag "electrical pass $pass"
  set hold_pins [hold_miss_pins $::env(TEIDE_ECO_HOLD_MARGIN)]
  set hold_setup [dict create]
  foreach name [dict keys $hold_pins] {
    dict set hold_setup $name [pin_setup_slack $name]
  }
  utl::info FLW 946 "$tag: [dict size $hold_pins] endpoints under the hold margin of $::env(TEIDE_ECO_HOLD_MARGIN) ns."

  # Fill out, so that new and resized cells find sites
  set fill_removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  set snapshot [instance_snapshot]
  set locked [lock_placed [[ord::get_db_block] getInsts]]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set_dont_use sg13g2_buf_1
  global_route -start_incremental

  # Drivers sized on the extracted wires, to 90% of each limit; nets that no
  # size brings within get buffers over their pins (estimated as in eco.tcl)
  set initial [limit_nets]
  set left [size_limit_drivers 0.1 "$tag, extracted parasitics"]
  set clock_buffers [concat \
    [clock_gate_buffers $::env(TEIDE_CLOCK_GATE_SLEW) sg13g2_buf_8 clock_eco${pass}] \
    [clock_pin_buffers $::env(TEIDE_CLOCK_SLEW) sg13g2_buf_8 clock_eco${pass}]]
  set diodes [antenna_diodes_beside $antenna_gates antenna_eco${pass}]
  set_wire_rc -signal -corner slow -resistance 2.07259E-03 -capacitance 2.4E-04
  set_wire_rc -signal -corner fast -resistance 2.07259E-03 -capacitance 1.9E-04
  estimate_parasitics -placement
  read_corner_spefs [expr {$pass == 1 ? "$::env(RESULTS_DIR)/5_4_eco_after" : "$::env(RESULTS_DIR)/5_5_electrical_pass[expr {$pass - 1}]"}]
  set buffers [buffer_over_pins [limit_nets] $left sg13g2_buf_4 electrical${pass}]

  # Hold under the ECO's margin, as in eco.tcl; setup is not repaired here
  # and the summary below reads it
  set ::env(HOLD_SLACK_MARGIN) $::env(TEIDE_ECO_HOLD_MARGIN)
  repair_timing_helper -hold
  set buffers [concat $buffers [hold_delay_cells $hold_pins $hold_setup $snapshot \
    $::env(TEIDE_HOLD_DELAY_CELL) hold_eco${pass}]]

  # Legalization of the new and resized cells, every other cell held
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set unchanged_names [dict create]
  foreach inst [unchanged_instances $snapshot] {
    dict set unchanged_names [$inst getName] 1
  }
  set changed_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $unchanged_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lappend changed_cells $inst
  }
  utl::info FLW 976 "$tag: [clear_decap_beside $changed_cells] decap cells taken out beside [llength $changed_cells] added or resized cells."
  set locked [lock_placed [unchanged_instances $snapshot]]
  detailed_placement

  # A resized cell that the legalizer took further than TEIDE_ECO_MOVE_LIMIT
  # takes back its size and place (eco.tcl), and its net gets buffers over
  # its pins instead, placed in a second legalization
  set restored {}
  set restored_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} continue
    lassign [lindex [dict get $snapshot $name] 0] master location orient
    if {[[$inst getMaster] getName] eq $master} continue
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance <= $move_limit} continue
    utl::info FLW 977 [format "%s: %s back to %s, the legalizer had moved it %.1f um." \
      $tag $name $master [expr {double($distance) / $dbu}]]
    replace_cell $name $master
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend restored $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend restored_nets [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $restored]} {
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    set new_buffers [buffer_over_pins $initial $restored_nets sg13g2_buf_4 electrical${pass}r]
    set new_cells {}
    foreach entry $new_buffers {
      lappend new_cells [[ord::get_db_block] findInst [lindex $entry 0]]
    }
    utl::info FLW 976 "$tag: [clear_decap_beside $new_cells] decap cells taken out beside [llength $new_cells] buffers for restored cells."
    set buffers [concat $buffers $new_buffers]
    detailed_placement
  }
  foreach inst [concat $locked $restored] {
    $inst setPlacementStatus PLACED
  }

  # How far the legalizer took each buffer from where it was asked for
  foreach entry [concat $buffers $clock_buffers] {
    lassign $entry name x y
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] new_x new_y
    utl::info FLW 978 [format "%s: %s %.1f um from its place" $tag $name \
      [expr {abs(double($new_x) / $dbu - $x) + abs(double($new_y) / $dbu - $y)}]]
  }
  check_placement -verbose
  global_connect

  # Incremental global route and detailed route of the changed nets
  set changed [changed_nets $snapshot]
  utl::info FLW 979 "$tag: [llength $changed] nets to route again."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_electrical_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  if {[env_var_equals ECO_SKIP_ROUTE 1]} {
    electrical_summary "$tag, changed nets estimated"
    utl::info FLW 982 "ECO_SKIP_ROUTE=1: stopped before detailed routing, nothing written."
    exit
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_thread_count $::env(NUM_CORES)
  # DRT-1231 (no access point) on a net that the pass did not touch: that
  # net's wires are taken up too and the route runs again (as in eco.tcl)
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $route_log]
    if {$attempt == 3 || ![llength $pins]} {
      error $message
    }
    foreach {match inst_name pin_name} $pins {
      set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
      utl::warn FLW 983 "No access point on $inst_name/$pin_name: wires of [$net getName] taken up."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::info FLW 984 "$tag route: [drt::detailed_route_num_drvs] violations left."
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
    utl::info FLW 993 "$tag antenna round $round: [drt::detailed_route_num_drvs] router violations left."
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_electrical_antennas.log
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set routed_any 1

  # Extraction of the result in a session of its own, read back here
  set stem $::env(RESULTS_DIR)/5_5_electrical_pass$pass
  orfs_write_db $stem.odb
  extract_spef $stem.odb $stem
  read_corner_spefs $stem
  set_thread_count 1
  set summary [electrical_summary "after $tag"]
}

# What the last pass left of the clock and antenna items, for the record
if {$routed_any} {
  utl::info FLW 929 [format "after the electrical pass: %d clock gates or clock pins over their slew targets, %d gates at %.0f%% of their antenna ratio or more." \
    [clock_slew_items] [dict size [near_limit_antenna_gates $::env(TEIDE_ANTENNA_ROUTED_FRACTION) \
      $::env(REPORTS_DIR)/5_5_electrical_antennas_all.rpt]] [expr {100 * $::env(TEIDE_ANTENNA_ROUTED_FRACTION)}]]
}

# The router's violations stop a sign-off build, as after detailed routing
# (flow/route_gate.tcl)
if {$routed_any} {
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0 && [env_var_equals TEIDE_SIGNOFF_BUILD 1]} {
    utl::error FLW 970 "the electrical pass left $violations router violations in a sign-off build"
  }
}
if {![design_is_routed]} {
  error "Design has unrouted nets after the electrical pass."
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
foreach corner $::env(CORNERS) {
  set from [expr {$routed_any ? "$stem.$corner.spef" : "$::env(RESULTS_DIR)/5_4_eco_after.$corner.spef"}]
  file copy -force $from $::env(RESULTS_DIR)/5_5_electrical.$corner.spef
}
