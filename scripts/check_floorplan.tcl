# Floorplan and scan targets against the placed design and the flow settings
# Run through the flow's environment: make check-floorplan

source $::env(TEIDE_ROOT)/flow/scan_common.tcl

set failures 0
proc check {ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Targets
set start_utilization 0.54
set utilization_tolerance 0.005
set aspect_ratio 1.5
set aspect_tolerance 0.01
# The bank columns stack 22.68 + 4 x 191.34 + 133.74 + 171.54 + 20.34 =
# 1,113.66 um of the 1,784.16 um core (62.4%, doc/plan.rst, Macro placement),
# with the 300 um of bank channels that global routing of r7 called for,
# shared 130 / 170 um between the lower and the upper pair since r21
set bank_fraction 0.63
set pin_halo_max 5.78
set channel_min 60.0
set capture_reach_max 40.0
set top_signal_layer Metal5
set bottom_signal_layer Metal2
set supply_pin_layer TopMetal1
set chip_layer TopMetal2
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 pcie_clk}
set south_pins {test_mode scan_en scan_in* scan_out* mbist_start mbist_done mbist_fail*}

# Starting utilization from the synthesized netlist
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_buf_* [$master getName]] && ![$master isBlock]} continue
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
odb::dbDatabase_destroy $synth_db

# Placed design
set placed $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_db $placed
set block [ord::get_db_block]
puts "Checking [file tail $placed]"
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "Damaged by $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# Outline: the frozen figures of flow/config.mk (die 2,692.80 x 1,806.84 um,
# at most 4,865,500 um2), to the database unit
set frozen_die {0 0 2692.80 1806.84}
set frozen_core {9.60 11.34 2683.20 1795.50}
foreach {what box frozen} [list die $die $frozen_die core $core $frozen_core] {
  set have [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set same 1
  foreach a $have b $frozen {
    if {abs($a - $b) > 0.0005} { set same 0 }
  }
  check $same [format "%s outline %s um (frozen %s)" $what \
    [join [lmap v $have {format %.2f $v}] " "] $frozen]
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check [expr {$die_area <= 4865500}] [format "die area %.0f um2 (at most 4,865,500)" $die_area]

# Starting utilization
set utilization [expr {$synth_area / $core_area}]
check [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.4f (target %.2f +- %.3f), core %.2f x %.2f um" \
    $utilization $start_utilization $utilization_tolerance $core_width $core_height]
set ratio [expr {$core_width / $core_height}]
check [expr {abs($ratio - $aspect_ratio) <= $aspect_tolerance}] \
  [format "core width over height %.3f (target %.1f), long edge north" $ratio $aspect_ratio]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  placed utilization %.4f with scan, port buffers and repair" [expr {$placed_area / $core_area}]]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 14}] "[llength $macros] SRAM macros"

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MX}}] "$name orientation $orient"
  check [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}] \
    "$name on the placement grid"

  # The pin edge is the bottom in R0 and the top in MX, and must face a channel.
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$orient eq "R0"} {
    set room [expr {[$box yMin] - [$core yMin]}]
  } else {
    set room [expr {[$core yMax] - [$box yMax]}]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMax] <= $x0 || [$obox xMin] >= $x1} continue
    if {$orient eq "R0" && [$obox yMax] <= [$box yMin]} {
      set room [expr {min($room, [$box yMin] - [$obox yMax])}]
    } elseif {$orient eq "MX" && [$obox yMin] >= [$box yMax]} {
      set room [expr {min($room, [$obox yMin] - [$box yMax])}]
    }
  }
  check [expr {[um $room] >= $channel_min}] [format "%s pin edge faces %.1f um of channel (at least %.0f)" $name [um $room] $channel_min]
}

# Bank columns: flush west and east, in the south part of the core
set banks {}
foreach inst $macros {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    lappend banks $inst
  }
}
set bank_top [$core yMin]
set flush 0
foreach inst $banks {
  set box [$inst getBBox]
  set bank_top [expr {max($bank_top, [$box yMax])}]
  if {[$box xMin] - [$core xMin] < $site_width || [$core xMax] - [$box xMax] < $site_width} {
    incr flush
  }
}
check [expr {$flush == 8}] "$flush of 8 banks flush with the west or east core edge"
set fraction [expr {double($bank_top - [$core yMin]) / [$core dy]}]
check [expr {$fraction <= $bank_fraction}] [format "bank columns end at %.1f%% of the core height (at most %.0f%%)" \
  [expr {100 * $fraction}] [expr {100 * $bank_fraction}]]

# Halos: no row within the halo, and small over the pin edge
set rows_in_halo 0
set pin_gap_max 0
foreach inst $macros {
  set box [$inst getBBox]
  set nearest_row_over_pins ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
    if {[$rbox yMax] > [$box yMin] && [$rbox yMin] < [$box yMax]} {
      incr rows_in_halo
    }
    if {[$inst getOrient] eq "R0" && [$rbox yMax] <= [$box yMin]} {
      set gap [expr {[$box yMin] - [$rbox yMax]}]
    } elseif {[$inst getOrient] eq "MX" && [$rbox yMin] >= [$box yMax]} {
      set gap [expr {[$rbox yMin] - [$box yMax]}]
    } else {
      continue
    }
    if {$nearest_row_over_pins eq "" || $gap < $nearest_row_over_pins} {
      set nearest_row_over_pins $gap
    }
  }
  if {$nearest_row_over_pins ne ""} {
    set pin_gap_max [expr {max($pin_gap_max, $nearest_row_over_pins)}]
  }
}
check [expr {$rows_in_halo == 0}] "no row under a macro ($rows_in_halo found)"
check [expr {[um $pin_gap_max] <= $pin_halo_max}] [format "rows start within %.2f um of every pin edge (at most %.1f)" \
  [um $pin_gap_max] $pin_halo_max]

if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cbox [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cbox xMax] > [$box xMin] && [$cbox xMin] < [$box xMax] &&
          [$cbox yMax] > [$box yMin] && [$cbox yMin] < [$box yMax]} {
        incr inside
      }
    }
  }
  check [expr {$inside == 0}] "no cell over a macro ($inside found)"
}

# Pins
set north {}
set south {}
set sides_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list [$box xMin] $name]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend south [list [$box xMin] $name]
  } else {
    puts "      $name is on neither the north nor the south edge"
    set sides_ok 0
  }
}
check $sides_ok "every signal pin on the north or south edge"

set wrong_side {}
foreach item $south {
  set name [lindex $item 1]
  set matched 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    lappend wrong_side $name
  }
}
foreach item $north {
  set name [lindex $item 1]
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      lappend wrong_side $name
    }
  }
}
check [expr {[llength $wrong_side] == 0}] "test and MBIST pins south, the others north [lrange $wrong_side 0 3]"

set order {}
set order_file [open $::env(TEIDE_PIN_ORDER)]
while {[gets $order_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend order $line
}
close $order_file
set placed_order {}
foreach item [lsort -integer -index 0 $north] {
  lappend placed_order [lindex $item 1]
}
set first_difference -1
for {set index 0} {$index < max([llength $order], [llength $placed_order])} {incr index} {
  if {[lindex $order $index] ne [lindex $placed_order $index]} {
    set first_difference $index
    break
  }
}
if {$first_difference < 0} {
  check 1 "north pins west to east as in [file tail $::env(TEIDE_PIN_ORDER)] ([llength $order] pins)"
} else {
  check 0 "north pin $first_difference is [lindex $placed_order $first_difference], [file tail $::env(TEIDE_PIN_ORDER)] has [lindex $order $first_difference]"
}

# Supply pins and layers
set supply_layers {}
set grid_layers {}
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  foreach bterm [$dbnet getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$dbnet getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check [expr {[dict keys $supply_layers] eq $supply_pin_layer}] "supply pins on [dict keys $supply_layers]"
check [expr {![dict exists $grid_layers $chip_layer]}] "grid on [lsort [dict keys $grid_layers]], nothing on $chip_layer"

# Signal layers
check [expr {$::env(MIN_ROUTING_LAYER) eq $bottom_signal_layer && $::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "signal pins at or below $top_signal_layer"

# SRAM capture flops: each SRAM output pin reaches a flop, through buffers
# only, within capture_reach_max of the pin (Manhattan, pin centre to flop
# centre)
set capture_pins 0
set capture_far {}
set capture_missing {}
set capture_worst 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    incr capture_pins
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set pending [list [$iterm getNet]]
    set best ""
    set guard 0
    while {[llength $pending] && [incr guard] < 64} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        set master [$load getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          set box [$load getBBox]
          set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]]
          if {$best eq "" || $distance < $best} {
            set best $distance
          }
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend pending [$out getNet]
            }
          }
        }
      }
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
      lappend capture_missing $name
    } else {
      set capture_worst [expr {max($capture_worst, $best)}]
      if {$best > $capture_reach_max} {
        lappend capture_far [format "%s %.1f um" $name $best]
      }
    }
  }
}
check [expr {$capture_pins > 0 && [llength $capture_missing] == 0}] \
  "capture flop behind each of $capture_pins SRAM output pins[expr {[llength $capture_missing] ? ", none for [lrange $capture_missing 0 2]" : ""}]"
check [expr {[llength $capture_far] == 0}] \
  [format "capture flop within %.0f um of its SRAM pin, worst %.1f um%s" $capture_reach_max $capture_worst \
    [expr {[llength $capture_far] ? ", [llength $capture_far] farther: [lrange $capture_far 0 2]" : ""}]]

# Scan chains, traced from each scan_in through the netlist
proc chain_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# Next link of a chain: the scan input or scan_out port that this net reaches
# through buffers only
proc next_link {net} {
  set pending [list $net]
  set seen {}
  set found {}
  while {[llength $pending] && [llength $seen] < 256} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [chain_loads $net] {
      set inst [$term getInst]
      if {[scan_is_flop $inst] && [[$term getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return [list end [llength $found]]
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    incr scan_total
  }
}
set chained 0
set core_lengths {}
dict for {chain clock} $chain_clocks {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {1} {
    lassign [next_link $net] kind value
    if {$kind ne "flop"} {
      set end [expr {$kind eq "port" ? $value : "$value links"}]
      break
    }
    incr length
    dict set clocks [scan_clock_root [$value findITerm CLK]] 1
    set last $value
    set net [[$value findITerm Q] getNet]
    if {$length > $scan_total} break
  }
  incr chained $length
  check [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "chain $chain runs from scan_in\[$chain\] through $length flops to [expr {$end eq "" ? "nothing" : $end}]"
  check [expr {[dict keys $clocks] eq $clock}] "chain $chain clocked by [dict keys $clocks] only (expected $clock)"
  if {$last ne ""} {
    check [expr {![scan_is_sync_first $last]}] "chain $chain ends on [$last getName], not a synchronizer's first stage"
  }
  if {$clock eq "core_clk"} {
    lappend core_lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check [expr {$spread <= 1}] "core_clk chains balanced ($core_lengths)"
check [expr {$chained == $scan_total}] "$chained of $scan_total scan flops in the chains"

# The scan enable tree, through buffers and the hold repair's delay cells
# (r22's final layout had one on a branch of 3,261 enables)
set enable_net [[$block findBTerm scan_en] getNet]
set enabled 0
set pending [list $enable_net]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [chain_loads $net] {
    set inst [$term getInst]
    if {[scan_is_flop $inst] && [[$term getMTerm] getName] eq "SCE"} {
      incr enabled
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
check [expr {$enabled == $scan_total}] "scan_en reaches $enabled of $scan_total scan enables"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
