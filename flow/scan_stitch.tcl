# Scan chains by clock and location
# Chains 0 to 6 take the core_clk flops and chain 7 the pcie_clk flops, so no
# chain changes clock and none needs a lockup latch. Each clock's flops are
# visited nearest first from the south pins, and the tour is cut into chains of
# equal length. A hop counts as longer when an SRAM lies across it, because the
# SRAMs block Metal2 to Metal4 and the wire must go round them. Without that,
# chains stepped straight over the bank columns from one channel to the next.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_by_clock {core_clk {0 1 2 3 4 5 6} pcie_clk {7}}

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} continue
  set clock [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$clock'."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Length of a hop, with the detour round an SRAM that lies across it
proc hop_length {ax ay bx by macros} {
  set left [expr {min($ax, $bx)}]
  set right [expr {max($ax, $bx)}]
  set bottom [expr {min($ay, $by)}]
  set top [expr {max($ay, $by)}]
  set length [expr {$right - $left + $top - $bottom}]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x0 < $left && $right < $x1 && $y0 >= $bottom && $y1 <= $top} {
      set length [expr {$length + 2 * min($left - $x0, $x1 - $right)}]
    }
  }
  return $length
}

# Nearest-first tour, searched in square rings of buckets
proc scan_tour {points start_x start_y macros} {
  set size 50.0
  set buckets {}
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend buckets "[expr {int($x / $size)}],[expr {int($y / $size)}]" $index
    incr index
  }
  set span 0
  foreach key [dict keys $buckets] {
    lassign [split $key ,] bx by
    set span [expr {max($span, $bx, $by)}]
  }
  set tour {}
  set x $start_x
  set y $start_y
  while {[dict size $buckets]} {
    set home_x [expr {int($x / $size)}]
    set home_y [expr {int($y / $size)}]
    set best ""
    set best_length 0.0
    for {set ring 0} {$ring <= 2 * $span + 2} {incr ring} {
      if {$best ne "" && ($ring - 1) * $size > $best_length} break
      set keys {}
      for {set step [expr {-$ring}]} {$step <= $ring} {incr step} {
        lappend keys "[expr {$home_x + $step}],[expr {$home_y - $ring}]"
        if {$ring > 0} {
          lappend keys "[expr {$home_x + $step}],[expr {$home_y + $ring}]"
        }
        if {abs($step) < $ring} {
          lappend keys "[expr {$home_x - $ring}],[expr {$home_y + $step}]"
          lappend keys "[expr {$home_x + $ring}],[expr {$home_y + $step}]"
        }
      }
      foreach key $keys {
        if {![dict exists $buckets $key]} continue
        foreach candidate [dict get $buckets $key] {
          lassign [lindex $points $candidate] cx cy
          set length [hop_length $x $y $cx $cy $macros]
          if {$best eq "" || $length < $best_length} {
            set best $candidate
            set best_key $key
            set best_length $length
          }
        }
      }
    }
    set remaining [lsearch -all -inline -not -exact [dict get $buckets $best_key] $best]
    if {[llength $remaining]} {
      dict set buckets $best_key $remaining
    } else {
      dict unset buckets $best_key
    }
    lappend tour [lindex $points $best]
    lassign [lindex $points $best] x y
  }
  return $tour
}

proc split_even {items parts} {
  set count [llength $items]
  set groups {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    lappend groups [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

set core [$block getCoreArea]
set start_x [expr {double([$core xCenter]) / $dbu}]
set start_y [expr {double([$core yMin]) / $dbu}]
set chain_flops {}
dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops $clock]} {
    utl::error FLW 941 "No scan flops on $clock."
  }
  set tour [scan_tour [dict get $flops $clock] $start_x $start_y $macros]
  foreach chain $chains part [split_even $tour [llength $chains]] {
    set order {}
    foreach point $part {
      lappend order [lindex $point 2]
    }

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out as well as the second stage.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![scan_is_sync_first [lindex $order $index]]} break
    }
    if {$index < 0} {
      utl::error FLW 942 "Chain $chain holds only synchronizer first stages."
    }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]
    dict set chain_flops $chain $order
  }
}

# Port buffers
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
proc port_buffer {block master name bterm input_net output_net} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [[$bterm getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {chain order} $chain_flops {
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer $block $buffer_master "scan_in${chain}_buffer" $in_port [$in_port getNet] $in_net
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The RTL ties scan_out low: drop the tie and drive the port from the chain.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach term [$out_net getITerms] {
    set tie [$term getInst]
    $term disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  port_buffer $block $buffer_master "scan_out${chain}_buffer" $out_port $previous $out_net

  utl::info FLW 943 [format "Chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Input ports without a buffer
# buffer_ports leaves out the inputs that the placement's SDC holds constant,
# but mbist_start switches in the mbist mode and sign-off asks for a buffer at
# every port that switches (r29c: mbist_start straight into
# u_core_mbist.start_q). Every signal input whose loads are not one buffer
# gets one here, beside its pin.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  set name [string map {\[ _ \] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  foreach term $loads {
    $term disconnect
    $term connect $inner
  }
  set buffer [port_buffer $block $buffer_master "${name}_buffer" $bterm $net $inner]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
  if {[$pin yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
  } else {
    set y [$core yMin]
  }
  $buffer setLocation $x $y
  utl::info FLW 944 "Port [$bterm getName]: buffer ${name}_buffer before [llength $loads] loads."
}
