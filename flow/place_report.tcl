# Timing of the detailed placement

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TEIDE_ROOT)/flow/timing_summary.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)

# Setup at the slow corner with placement parasitics
estimate_parasitics -placement
timing_summary "detailed placement"
foreach clock {core_clk pcie_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -format end -scenes slow > $reports/place_${clock}_endpoints.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 -scenes slow > $reports/place_${clock}_paths.rpt
}
report_tns > $reports/place_tns.rpt
report_design_area
