# Spare cells
# Groups of gates and scan flops with their inputs tied, on a grid that keeps
# every point of the core within 150 um of a group. They are placed FIRM before
# global placement, so that the site budget holds them from the start.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# A pitch of 180 um left a point over bank 1 151.22 um from a group once
# the lower bank channel was narrowed to 130 um (r21, check_decap_spares);
# at 170 um the farthest point of the same floorplan is 138.37 um away.
set spare_pitch [expr {int(170 * $dbu)}]
set spare_masters {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}

# Ties: one for every seven inputs, inside the fanout limit of 8
set tie_loads 7
set low_inputs 0
set high_inputs 0
foreach name $spare_masters {
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] eq "RESET_B"} {
      incr high_inputs
    } else {
      incr low_inputs
    }
  }
}
set tie_masters {}
for {set k 0} {$k < ($low_inputs + $tie_loads - 1) / $tie_loads} {incr k} {
  lappend tie_masters sg13g2_tielo
}
for {set k 0} {$k < ($high_inputs + $tie_loads - 1) / $tie_loads} {incr k} {
  lappend tie_masters sg13g2_tiehi
}
set spare_masters [concat $tie_masters $spare_masters]

set group_width 0
foreach name $spare_masters {
  incr group_width [[[ord::get_db] findMaster $name] getWidth]
}

# Row pieces as {x0 x1 y orient}
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}

set columns [expr {max(1, int(ceil(double([$core dx]) / $spare_pitch)))}]
set rows [expr {max(1, int(ceil(double([$core dy]) / $spare_pitch)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set taken {}
set group 0
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set cx [expr {[$core xMin] + ($i + 0.5) * $step_x}]
    set cy [expr {[$core yMin] + ($j + 0.5) * $step_y}]

    # Nearest row piece with room for the whole group
    set best ""
    set best_distance 0
    foreach piece $pieces {
      lassign $piece x0 x1 y orient site
      if {$x1 - $x0 < $group_width} continue
      set key "$y"
      set x [expr {min(max($cx - $group_width / 2.0, $x0), $x1 - $group_width)}]
      set x [expr {$x0 + int(($x - $x0) / $site) * $site}]
      set clash 0
      foreach used [dict get [dict merge [dict create $key {}] $taken] $key] {
        lassign $used u0 u1
        if {$x < $u1 + 10 * $dbu && $x + $group_width > $u0 - 10 * $dbu} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      set distance [expr {hypot($x + $group_width / 2.0 - $cx, $y - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y $orient $key]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 914 "No row near ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) for spare group $group."
    }
    lassign $best x y orient key
    dict lappend taken $key [list $x [expr {$x + $group_width}]]

    # Cells and their ties
    set ties {sg13g2_tielo {} sg13g2_tiehi {}}
    set index 0
    foreach name $spare_masters {
      set master [[ord::get_db] findMaster $name]
      set inst [odb::dbInst_create $block $master "spare_${group}_${index}_[string range $name 7 end]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      if {$name in {sg13g2_tielo sg13g2_tiehi}} {
        set net [odb::dbNet_create $block "spare_${group}_${index}_tie"]
        [$inst findITerm [expr {$name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
        dict lappend ties $name $net
      } else {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          set tie [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
          foreach net [dict get $ties $tie] {
            if {[llength [$net getITerms]] <= $tie_loads} break
          }
          $iterm connect $net
        }
      }
      incr index
    }
    incr group
  }
}
utl::info FLW 915 "$group spare groups of [llength $spare_masters] cells, pitch [expr {$step_x / $dbu}] x [expr {$step_y / $dbu}] um."
