# Decap coverage and spare cells on the final database: make check-decap-spares

set decap_share_min 0.5
set spare_share_min 0.02
set spare_reach_max 150.0
set grid_pitch_max 5.0
set tie_masters {sg13g2_tielo sg13g2_tiehi}

set failures 0
proc check {ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc give_up {message} {
  puts "error: $message"
  puts "DECAP_SPARES FAIL"
  exit 1
}

proc first_few {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ", [llength $items] such as [join [lrange $items 0 3] {, }]"
}

proc cell_kind {master} {
  set name [$master getName]
  if {[string match sg13g2_fill_* $name]} {
    return fill
  } elseif {[string match sg13g2_decap_* $name]} {
    return decap
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  } elseif {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $name]} {
    return antenna
  }
  return logic
}

# Database
if {![info exists ::env(LAYOUT_ODB)] || $::env(LAYOUT_ODB) eq ""} {
  give_up "LAYOUT_ODB is not set"
}
set odb_file $::env(LAYOUT_ODB)
if {![file isfile $odb_file] || ![file readable $odb_file]} {
  give_up "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  give_up "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$odb_file holds no block"
}
puts "info  read $odb_file, block [$block getName]"

# Damage for the bad case, or any other edit made in memory
if {[info exists ::env(LAYOUT_DAMAGE)]} {
  foreach script $::env(LAYOUT_DAMAGE) {
    if {![file readable $script]} {
      give_up "cannot read $script"
    }
    puts "info  sourcing $script"
    source $script
  }
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
if {[llength $rows] == 0} {
  give_up "$odb_file has no rows"
}

# Rows by their lower edge
set row_sites 0
set row_ids {}
set row_index 0
foreach row $rows {
  if {[$row getDirection] ne "HORIZONTAL"} {
    give_up "row [$row getName] is not horizontal"
  }
  set box [$row getBBox]
  set site_count [$row getSiteCount]
  dict lappend row_ids [$box yMin] $row_index
  set row_data($row_index) [list [$box xMin] [$box xMax] [$box dy] [$row getSpacing] $site_count]
  set covered($row_index,logic) {}
  set covered($row_index,decap) {}
  set covered($row_index,fill) {}
  set covered($row_index,blocked) {}
  incr row_sites $site_count
  incr row_index
}
set row_bottoms [lsort -integer [dict keys $row_ids]]

# Sites under a box, a site partly under it included
proc cover {kind box} {
  upvar #0 row_bottoms row_bottoms row_ids row_ids row_data row_data covered covered
  set x0 [$box xMin]
  set x1 [$box xMax]
  set position [expr {max(0, [lsearch -bisect -integer $row_bottoms [$box yMin]])}]
  foreach bottom [lrange $row_bottoms $position end] {
    if {$bottom >= [$box yMax]} break
    foreach id [dict get $row_ids $bottom] {
      lassign $row_data($id) row_x0 row_x1 height site
      if {$bottom + $height <= [$box yMin] || $x1 <= $row_x0 || $x0 >= $row_x1} continue
      set first [expr {(max($x0, $row_x0) - $row_x0) / $site}]
      set last [expr {(min($x1, $row_x1) - $row_x0 + $site - 1) / $site}]
      lappend covered($id,$kind) [list $first $last]
    }
  }
}

# Cells over the rows
set counts [dict create logic 0 decap 0 fill 0 tap 0 antenna 0]
set unplaced 0
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  dict incr counts $kind
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  cover [expr {$kind in {decap fill} ? $kind : "logic"}] [$inst getBBox]
}

# Hard placement blockages take no decap, but their sites still count as free.
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  cover blocked [$blockage getBBox]
  incr blockages
}

proc union_length {intervals} {
  set total 0
  set end -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval first last
    if {$last <= $end} continue
    incr total [expr {$last - max($first, $end)}]
    set end $last
  }
  return $total
}

# Decap
set free_sites 0
set decap_sites 0
set fill_sites 0
set empty_sites 0
set blocked_sites 0
for {set id 0} {$id < $row_index} {incr id} {
  set sites [lindex $row_data($id) 4]
  set logic $covered($id,logic)
  set logic_sites [union_length $logic]
  incr free_sites [expr {$sites - $logic_sites}]
  incr decap_sites [expr {[union_length [concat $logic $covered($id,decap)]] - $logic_sites}]
  incr fill_sites [expr {[union_length [concat $logic $covered($id,fill)]] - $logic_sites}]
  set taken [concat $logic $covered($id,decap) $covered($id,fill)]
  set taken_sites [union_length $taken]
  incr empty_sites [expr {$sites - $taken_sites}]
  incr blocked_sites [expr {[union_length [concat $taken $covered($id,blocked)]] - $taken_sites}]
}
puts "info  $row_index rows of $row_sites sites, [dict get $counts decap] decap and [dict get $counts fill] fill cells, $unplaced instances not placed"
puts "info  free sites (not under logic): $free_sites"
puts "info  free sites under fill: $fill_sites"
puts "info  free sites empty: $empty_sites, of which $blocked_sites under $blockages hard placement blockages"
set decap_share [expr {$free_sites ? double($decap_sites) / $free_sites : 0.0}]
check [expr {$free_sites > 0 && $decap_share >= $decap_share_min}] \
  [format "decap covers %d of %d free sites (%.1f%%, at least %.0f%%)" \
    $decap_sites $free_sites [expr {100 * $decap_share}] [expr {100 * $decap_share_min}]]

# Spare cells and their groups
set spares {}
set misnamed {}
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]+)_[0-9]+_.+$} $name -> group]} {
    lappend misnamed $name
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in $tie_masters} {
    set role tie
  } elseif {[string match sg13g2_sdf* $master]} {
    set role flop
  } else {
    set role gate
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create gate 0 flop 0 tie 0]
  }
  dict set groups $group $role [expr {[dict get $groups $group $role] + 1}]
  if {$role ne "tie"} {
    lappend spares $inst
  }
}
check [expr {[llength $misnamed] == 0}] "spare instance names are spare_GROUP_INDEX_CELL[first_few $misnamed]"

# Ties are not counted as spare cells, since they can replace no logic.
set counted [dict get $counts logic]
set tie_count 0
dict for {group roles} $groups {
  incr tie_count [dict get $roles tie]
}
set spare_share [expr {$counted ? double([llength $spares]) / $counted : 0.0}]
puts [format "info  %d spare cells and %d spare ties in %d groups, %.2f%% with the ties" \
  [llength $spares] $tie_count [dict size $groups] [expr {$counted ? 100.0 * ([llength $spares] + $tie_count) / $counted : 0.0}]]
check [expr {$spare_share >= $spare_share_min}] \
  [format "spare cells without ties are %.2f%% of %d instances that are not fill, decap, tap or antenna (%d cells, at least %.0f%%)" \
    [expr {100 * $spare_share}] $counted [llength $spares] [expr {100 * $spare_share_min}]]

set unmixed {}
dict for {group roles} $groups {
  if {[dict get $roles gate] == 0 || [dict get $roles flop] == 0} {
    lappend unmixed $group
  }
}
check [expr {[dict size $groups] > 0 && [llength $unmixed] == 0}] \
  "[expr {[dict size $groups] - [llength $unmixed]}] of [dict size $groups] spare groups hold both gates and scan flops[first_few $unmixed]"

# Tied inputs
set input_pins 0
set untied {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    incr input_pins
    set net [$iterm getNet]
    set drivers {}
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          lappend drivers [[[$term getInst] getMaster] getName]
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend drivers port
      }
    }
    if {[llength $drivers] != 1 || [lindex $drivers 0] ni $tie_masters} {
      lappend untied "[$inst getName]/[$mterm getName]"
    }
  }
}
check [expr {$input_pins > 0 && [llength $untied] == 0}] \
  "[expr {$input_pins - [llength $untied]}] of $input_pins spare input pins driven by a tie cell alone[first_few $untied]"

# Reach over a grid of core points
# The distance is taken to the center of the nearest placed spare cell, ties
# left out. A point skips the full search when the nearest cell of the point
# before it is already close enough to change neither the worst point nor the
# count over the limit.
set bin [expr {50 * $dbu}]
set cells [dict create]
set placed_spares 0
foreach inst $spares {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict lappend cells "[expr {int(floor($cx / $bin))}],[expr {int(floor($cy / $bin))}]" [list $cx $cy [$inst getName]]
  incr placed_spares
}

proc nearest {x y} {
  upvar #0 cells cells bin bin core core
  set bx [expr {int(floor($x / $bin))}]
  set by [expr {int(floor($y / $bin))}]
  set reach_bins [expr {int(ceil(double(max([$core dx], [$core dy])) / $bin)) + 2}]
  set best ""
  for {set ring 0} {$ring <= $reach_bins} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {abs($i - $bx) != $ring && abs($j - $by) != $ring} continue
        if {![dict exists $cells "$i,$j"]} continue
        foreach cell [dict get $cells "$i,$j"] {
          set distance [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}$cell]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] <= $ring * $bin} break
  }
  return $best
}

if {$placed_spares == 0} {
  check 0 "no placed spare cell to measure the reach to"
} else {
  set limit [expr {$spare_reach_max * $dbu}]
  set steps_x [expr {max(1, int(ceil([$core dx] / ($grid_pitch_max * $dbu))))}]
  set steps_y [expr {max(1, int(ceil([$core dy] / ($grid_pitch_max * $dbu))))}]
  set pitch_x [expr {double([$core dx]) / $steps_x}]
  set pitch_y [expr {double([$core dy]) / $steps_y}]
  set worst {-1}
  set worst_point {}
  set over 0
  set previous ""
  for {set j 0} {$j <= $steps_y} {incr j} {
    set y [expr {[$core yMin] + $j * $pitch_y}]
    for {set i 0} {$i <= $steps_x} {incr i} {
      set x [expr {[$core xMin] + $i * $pitch_x}]
      if {$previous ne ""} {
        set bound [expr {hypot([lindex $previous 1] - $x, [lindex $previous 2] - $y)}]
        if {$bound <= min([lindex $worst 0], $limit)} continue
      }
      set previous [nearest $x $y]
      set distance [lindex $previous 0]
      if {$distance > $limit} {
        incr over
      }
      if {$distance > [lindex $worst 0]} {
        set worst $previous
        set worst_point [list $x $y]
      }
    }
  }
  set points [expr {($steps_x + 1) * ($steps_y + 1)}]
  lassign $worst_point x y
  set where ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set where ", over [$inst getName]"
    }
  }
  puts [format "info  %d core points on a %.3f x %.3f um grid, %d farther than %.0f um from a spare cell" \
    $points [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $over $spare_reach_max]
  check [expr {$over == 0}] \
    [format "farthest core point (%.2f, %.2f)%s is %.2f um from the nearest spare cell %s (at most %.0f um)" \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $where [expr {[lindex $worst 0] / $dbu}] [lindex $worst 3] $spare_reach_max]
}

if {$failures} {
  puts "DECAP_SPARES FAIL"
  exit 1
}
puts "DECAP_SPARES PASS"
