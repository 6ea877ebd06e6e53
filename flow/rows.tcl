# Rows around the macros
# Halos are kept small so that the channels and strips stay usable: rows stop
# 2 um above and below each macro, over its pin edge too, and 5 um beside it.
cut_rows -halo_width_x 5 -halo_width_y 2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Strips without pins
# A gap in a macro column that no pin edge faces is reached only along the
# gap, and the router took the nets of cells placed there straight over the
# banks, where Metal2 to Metal4 are blocked. Such gaps get a placement
# blockage. An SRAM has its pins on the bottom edge, so on top when mirrored.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] [$inst getOrient]]
}
set strips {}
dict for {x0 column} $columns {
  set column [lsort -integer -index 0 $column]
  set x1 [tcl::mathfunc::max {*}[lmap macro $column {lindex $macro 2}]]
  if {$x1 > [$core xMax] - 20 * $dbu} {
    set x1 [$core xMax]
  }
  set below_y [$core yMin]
  set below_pins 0
  foreach macro $column {
    lassign $macro y0 y1 - orient
    set pins_down [expr {$orient eq "R0"}]
    set gap [expr {$y0 - $below_y}]
    if {!$below_pins && !$pins_down && $gap > 0 && $gap < 100 * $dbu} {
      lappend strips [list $x0 $below_y $x1 $y0]
    }
    set below_y $y1
    set below_pins [expr {$orient eq "MX"}]
  }
}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] capture_place.tcl]

# The strips keep room for the spare groups placed in them, since the
# legalizer counts a cell under a blockage as out of its row. Only the spare
# groups of the strip's own column make holes: with the groups of the whole
# row, the pieces between them ran on across the spine (until this commit a
# 20 um band of the spine at the height of each strip was blocked, and under
# the link table it held the capture flops that capture_place.tcl had put
# there, which the legalizer then moved up to 47 um from their pins).
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  set holes {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend holes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box xMax] + 2 * $dbu}]]
    }
  }
  set x $x0
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole hole_x0 hole_x1
    if {$hole_x0 > $x} {
      odb::dbBlockage_create $block $x $y0 [expr {min($hole_x0, $x1)}] $y1
    }
    set x [expr {max($x, $hole_x1)}]
  }
  if {$x < $x1} {
    odb::dbBlockage_create $block $x $y0 $x1 $y1
  }
  utl::info FLW 912 [format "Strip blockage %.2f %.2f %.2f %.2f around %d spare cells" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength $holes]]
}
utl::info FLW 913 "[llength $strips] strips without pins blocked."

# Bank channels: a soft placement blockage over each channel between the pin
# edges of a bank pair lets the global placer fill no more than
# TEIDE_BANK_CHANNEL_DENSITY percent of its sites (the rest stand as fixed
# dummies in its density grid); the legalizer and the later steps ignore a
# soft blockage. Timing-driven placement drew spine logic into the channels
# that face the middle of the spine (density 0.64 against 0.47 in the lower
# pair in r20), and the nets of that logic leave the channel at its mouth,
# the only way out, since an SRAM blocks Metal2 to Metal4. The capture flops
# beside the pins are held FIRM through global placement and count as fixed.
set channel_density $::env(TEIDE_BANK_CHANNEL_DENSITY)
set banks_mx {}
set banks_r0 {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} continue
  if {[$inst getOrient] eq "MX"} { lappend banks_mx $inst } else { lappend banks_r0 $inst }
}
set bank_channels 0
foreach lower $banks_mx {
  set lbox [$lower getBBox]
  set upper ""
  foreach inst $banks_r0 {
    set ubox [$inst getBBox]
    if {[$ubox xMin] != [$lbox xMin] || [$ubox yMin] < [$lbox yMax]} continue
    if {$upper eq "" || [$ubox yMin] < [[$upper getBBox] yMin]} { set upper $inst }
  }
  if {$upper eq ""} {
    utl::error FLW 917 "Bank [$lower getName] has no bank facing its pin edge."
  }
  set ubox [$upper getBBox]
  set blockage [odb::dbBlockage_create $block [$lbox xMin] [$lbox yMax] [$lbox xMax] [$ubox yMin]]
  $blockage setSoft
  $blockage setMaxDensity $channel_density
  incr bank_channels
  utl::info FLW 918 [format "Bank channel %.2f %.2f %.2f %.2f: soft blockage, %s%% of its sites for the global placer" \
    [expr {double([$lbox xMin]) / $dbu}] [expr {double([$lbox yMax]) / $dbu}] \
    [expr {double([$lbox xMax]) / $dbu}] [expr {double([$ubox yMin]) / $dbu}] $channel_density]
}
if {$bank_channels != 4} {
  utl::error FLW 919 "Expected 4 bank channels, found $bank_channels."
}

# Channels in front of the configuration and ring SRAMs: the same soft
# blockage over the channel between the SRAM's pin edge and the macro above
# it (the state SRAM, the low crossing SRAM). In r37 global routing
# overflowed at the mouth of the configuration channel (61 edges at x 763 to
# 785 um) and stopped at the antenna round with GRT-0232, and in r40 at the
# left mouth of the ring channel (3 edges at x 1,987 to 1,994 um, y 1,274 to
# 1,353 um), with the same stop.
foreach {lower_name upper_name} {u_conf_sram.u_macro u_state_sram.u_macro u_ring_sram.u_macro u_xing_lo.u_macro} {
  set lower [$block findInst $lower_name]
  set upper [$block findInst $upper_name]
  if {$lower eq "NULL" || $upper eq "NULL"} {
    utl::error FLW 909 "$lower_name or $upper_name not found."
  }
  set lbox [$lower getBBox]
  set ubox [$upper getBBox]
  if {[$lower getOrient] ne "MX" || [$ubox yMin] <= [$lbox yMax] ||
      [$ubox xMin] >= [$lbox xMax] || [$ubox xMax] <= [$lbox xMin]} {
    utl::error FLW 911 "$upper_name does not face the pin edge of $lower_name."
  }
  set blockage [odb::dbBlockage_create $block [$lbox xMin] [$lbox yMax] [$lbox xMax] [$ubox yMin]]
  $blockage setSoft
  $blockage setMaxDensity $channel_density
  utl::info FLW 916 [format "Channel of %s %.2f %.2f %.2f %.2f: soft blockage, %s%% of its sites for the global placer" \
    $lower_name [expr {double([$lbox xMin]) / $dbu}] [expr {double([$lbox yMax]) / $dbu}] \
    [expr {double([$lbox xMax]) / $dbu}] [expr {double([$ubox yMin]) / $dbu}] $channel_density]
}
