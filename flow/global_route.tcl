# Global routing
# The flow's own step ends with incremental routes (after its repair, and
# after power recovery) that are not given -allow_congestion: with overflow
# left they stop the run (GRT-0116, r10) or did not end in 70 minutes (r9).
# This step keeps only what the block needs: pin access, the global route with
# GLOBAL_ROUTE_ARGS and the guides. Timing is repaired after the tree
# (cts_repair.tcl), and detailed routing repairs antennas.
# Run with: make grt

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

# Antennas are left to detailed routing, which repairs them on its own
# wires. Here the repair put in 279 diodes and its reroute of 1,046 nets, an
# incremental route over the overflow left, had not ended after 15 minutes
# (r10). check_antennas still reports what the global route would break.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
