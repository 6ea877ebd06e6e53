# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Channel sizes
# A bank channel carries about 390 nets out to the spine and the local wiring
# of its registers (r7), so it is sized for that. The strips only separate the
# pinless edges and are blocked for placement.
set strip 20.0
# The two pairs of a column share 300 um of channel unevenly: the upper pair
# faces the middle of the spine, where the placer draws more logic, and its
# channel carried 617 nets out against 308 for the lower one, with the
# router's overflow and the detailed router's violations at its mouth (r19,
# r20). The lower pair gets 130 um (18 routing cells), the upper 170 um.
set bank_channels {130.0 170.0}
set channel 70.0
set north_band 100.0

# Find the macros by master and instance name
set banks {}
set tables {}
set crossing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  switch -glob [$master getName] {
    RM_IHPSG13_1P_512x64_* {
      if {![regexp {(\d+)\D*$} $name -> index]} {
        utl::error FLW 901 "Bank $name has no index in its name."
      }
      dict set banks $index $inst
    }
    RM_IHPSG13_1P_512x32_* {
      dict set tables link $inst
    }
    RM_IHPSG13_1P_64x64_* {
      if {[regexp -nocase {conf} $name]} {
        dict set tables config $inst
      } elseif {[regexp -nocase {state} $name]} {
        dict set tables state $inst
      } elseif {[regexp -nocase {ring} $name]} {
        dict set tables ring $inst
      } else {
        utl::error FLW 902 "64x64 SRAM $name is neither config, state nor ring."
      }
    }
    RM_IHPSG13_2P_256x32_* {
      if {[regexp -nocase {(^|[._])(lo|low)($|[._\[])|\[0\]|0\D*$} $name]} {
        dict set crossing low $inst
      } elseif {[regexp -nocase {(^|[._])(hi|high)($|[._\[])|\[1\]|1\D*$} $name]} {
        dict set crossing high $inst
      } else {
        utl::error FLW 903 "Crossing SRAM $name is neither the low nor the high half."
      }
    }
    default {
      utl::error FLW 904 "Unknown macro [$master getName] ($name)."
    }
  }
}

if {[dict size $banks] != 8 || [lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 905 "Expected banks 0 to 7, found [lsort [dict keys $banks]]."
}
foreach role {link config state ring} {
  if {![dict exists $tables $role]} {
    utl::error FLW 906 "No $role SRAM found."
  }
}
foreach role {low high} {
  if {![dict exists $crossing $role]} {
    utl::error FLW 907 "No $role crossing SRAM found."
  }
}

# Site grid in x, row boundaries in y
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 910 [format "%-40s %-3s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# Bank columns
# Banks 0 to 3 go up the west edge and 4 to 7 up the east edge. Each pair
# faces a channel with its pins (MX below, R0 above), and a strip of rows
# runs under the southmost bank and between the pairs.
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set west_x [snap $core_x0 $core_x0 $site_width]
set east_x [snap [expr {$core_x1 - $bank_width}] $core_x0 $site_width]

foreach {column x} [list 0 $west_x 1 $east_x] {
  set y [snap_up [expr {$core_y0 + $strip}] $core_y0 $row_height]
  foreach pair {0 1} {
    set lower [dict get $banks [expr {4 * $column + 2 * $pair}]]
    set upper [dict get $banks [expr {4 * $column + 2 * $pair + 1}]]
    place_sram $lower $x $y MX
    set y [snap_up [expr {$y + $bank_height + [lindex $bank_channels $pair]}] $core_y0 $row_height]
    place_sram $upper $x $y R0
    set y [snap_up [expr {$y + $bank_height + $strip}] $core_y0 $row_height]
  }
}
set bank_top [expr {$y - $strip}]

# Config and state under the checker logic, flush west, both with their pins
# up: the configuration table's into a channel that opens to the spine, the
# state table's straight at the checker north of it. Paired pin to pin on one
# channel (r10), the checker's nets to the state table crossed over it and
# came back into the channel from the spine (global route of the r10
# placement: 436 overflow over the two; r13 trial: 3).
set config [dict get $tables config]
set state [dict get $tables state]
lassign [macro_size $config] table_width table_height
set y [snap_up [expr {$bank_top + $strip}] $core_y0 $row_height]
place_sram $config $west_x $y MX
set y [snap_up [expr {$y + $table_height + $channel}] $core_y0 $row_height]
place_sram $state $west_x $y MX

# Crossing SRAMs stacked at the northeast, under the band of pcie port registers
set low [dict get $crossing low]
set high [dict get $crossing high]
lassign [macro_size $high] crossing_width crossing_height
set crossing_x [snap [expr {$core_x1 - $crossing_width}] $core_x0 $site_width]
set high_y [snap [expr {$core_y1 - $north_band - $crossing_height}] $core_y0 $row_height]
set low_y [snap [expr {$high_y - $channel - $crossing_height}] $core_y0 $row_height]
place_sram $high $crossing_x $high_y R0
place_sram $low $crossing_x $low_y MX

# Ring table under the crossing stack, pins up towards the builder, with a
# channel of its own and whatever is left as a strip of rows below it
set ring [dict get $tables ring]
lassign [macro_size $ring] ring_width ring_height
set ring_y [snap [expr {$low_y - $channel - $ring_height}] $core_y0 $row_height]
if {$ring_y - $bank_top < $strip / 2} {
  utl::error FLW 908 "No room for the ring table between the bank column and the crossing SRAMs."
}
place_sram $ring $east_x $ring_y MX

# Link table in the upper spine, pins down towards the scoreboard
set link [dict get $tables link]
lassign [macro_size $link] link_width link_height
set link_x [snap [expr {($west_x + $bank_width + $east_x - $link_width) / 2.0}] $core_x0 $site_width]
set link_y [snap_up [expr {$bank_top + $strip}] $core_y0 $row_height]
place_sram $link $link_x $link_y R0
