# Hand-off views of teide_sgw: the Liberty model of one corner, and with
# VIEWS_LAYOUT=1 the LEF abstract and the netlists

source $::env(SCRIPTS_DIR)/util.tcl
source [file join $::env(TEIDE_ROOT) flow views_corner.tcl]

# Load one corner per session. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set write_layout [expr {[info exists ::env(VIEWS_LAYOUT)] && $::env(VIEWS_LAYOUT) eq "1"}]
set lib_file $out/${design}_$corner.lib
file delete -force $lib_file

read_corner_liberty $corner
read_db $::env(RESULTS_DIR)/6_final.odb
check_macro_liberty $corner

# Parasitics of the corner, from the extraction of make views
read_spef $out/${design}_$corner.spef

# Functional constraints as sign-off reads them (scan_en held at 0), less the
# driving cell on the clock ports, which write_timing_model would count into
# every arc. The SDC that was read is kept in the objects folder.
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
set model_sdc $::env(OBJECTS_DIR)/views_${design}_model.sdc
set fh [open $model_sdc w]
puts $fh "# constraints/func.sdc for the Liberty models (flow/views.tcl): no driving cell on the clock ports"
puts -nonewline $fh $text
close $fh
# The tree is built: clocks are propagated before the port budgets are read
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

puts "views: read $model_sdc, func.sdc with '$to'"
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "views: wrote $lib_file"

if {$write_layout} {
  source [file join $::env(TEIDE_ROOT) flow views_layout.tcl]
}
