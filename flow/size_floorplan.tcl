# Core outline from the synthesized netlist

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# ABC's buffers are left out because the floorplan stage removes them
# (REMOVE_ABC_BUFFERS) before anything is placed.
set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline at the starting utilization, width over height as given
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
if {$site eq "NULL"} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization $::env(FLOORPLAN_START_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

lassign $::env(FLOORPLAN_CORE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set result [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, ABC buffers left out %.0f um2" $cell_area $macro_area $buffer_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.4f" \
  $core_width $core_height $die_width $die_height $result]

set out [open $::env(WORK_HOME)/core_area.mk w]
puts $out "# Written by flow/size_floorplan.tcl from [file tail $::env(RESULTS_DIR)]/1_synth.odb"
puts $out [format "# cells %.0f um2, macros %.0f um2, utilization %.4f" $cell_area $macro_area $result]
puts $out [format "export FLOORPLAN_CELL_AREA = %.0f" $cell_area]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
