# Abstract views of teide_sgw

# Load one corner per session. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set write_lef [expr {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) eq "1"}]
set odb $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef

# Kit Liberty of the corner; the SRAM's cold corner is -55 C where the standard
# cells' is -40 C
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} {
  error "views: unknown corner $corner (one of [dict keys $sram_corners])"
}
set sram_corner [dict get $sram_corners $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lib_file $out/${design}_$corner.lib
set lef_file $out/$design.lef
file mkdir $out
file delete -force $lib_file
if {$write_lef} { file delete -force $lef_file }

# Standard cells, and each SRAM macro of flow/config.mk (ADDITIONAL_LEFS)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach lef $::env(ADDITIONAL_LEFS) {
  read_liberty $kit/sg13g2_sram/lib/[file rootname [file tail $lef]]_$sram_corner.lib
}
read_db $odb
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
      error "views: macro [$master getName] has no Liberty at $corner"
    }
  }
}

# Parasitics: the flow extracts once (6_final.spef, final_report), with the
# platform's OpenRCX rules, which hold a single nominal model; the same
# extraction stands at every corner. Drivers left unannotated drive nothing
# (clock-tree dummy loads, spare cells, the unread ing_tuser[6]).
read_spef $spef

# Functional constraints as sign-off reads them (scan_en held at 0), less the
# driving cell on the clock ports, which write_timing_model would count into
# every arc. The SDC that was read is kept beside the views.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set source_sdc $::env(TEIDE_ROOT)/constraints/func.sdc
set fh [open $source_sdc]
set text [read $fh]
close $fh
set from {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
set to {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]}
if {[set count [regsub -all -- [string map {[ \\[ ] \\] . \\. * \\*} $from] $text $to text]] != 1} {
  error "views: expected one '$from' in $source_sdc, found $count"
}
set views_sdc $out/${design}_func_views.sdc
set fh [open $views_sdc w]
puts $fh "# constraints/func.sdc for the abstract views (flow/views.tcl): no driving cell on the clock ports"
puts -nonewline $fh $text
close $fh
# The tree is built: clocks are propagated before the port budgets are read
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

puts "views: read $views_sdc, func.sdc with '$to'"
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "views: wrote $lib_file"
if {$write_lef} {
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: wrote $lef_file"
}
