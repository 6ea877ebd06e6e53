# Global routing
# The flow's own step ends with incremental routes (after its repair, and
# after power recovery) that are not given -allow_congestion: with overflow
# left they stop the run (GRT-0116, r10) or did not end in 70 minutes (r9).
# This step keeps only what the block needs: pin access, the global route with
# GLOBAL_ROUTE_ARGS, a repair at global-route parasitics, antenna diodes
# (flow/antenna_grt.tcl) and a second repair, each with one incremental route,
# and the guides.
# Run with: make grt

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# Metal4 over the SRAMs
# An SRAM's LEF blocks Metal4 over the macro except on its VDD!, VDDARRAY!
# and VSS! pins, which run upright on Metal4 to the macro's edge; its signal
# pins are on Metal2. The router took those supply pins for free track: in
# r25, before and after the ECO, it ran Metal4 a micron or two into the ring
# SRAM over its VSS! pin (clknet_leaf_558 at 2,297.3, 1,277 um) and into the
# state SRAM over its VDD! pin (net31693 at 778.1, 1,344 um), and r22's
# short (hold36397's output with VSS at 659.04, 1,344 um) lies on the same
# edge. Each SRAM gets a Metal4 obstruction over its whole outline, so that
# no signal wire enters it on Metal4; the grid's shapes are in place already.
set m4 [[ord::get_db_tech] findLayer Metal4]
set sram_obstructions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set found 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set obox [$obstruction getBBox]
    if {[$obox getTechLayer] eq $m4 && [$obox xMin] == [$box xMin] && [$obox yMin] == [$box yMin] \
          && [$obox xMax] == [$box xMax] && [$obox yMax] == [$box yMax]} {
      set found 1
    }
  }
  if {!$found} {
    odb::dbObstruction_create [ord::get_db_block] $m4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr sram_obstructions
  }
}
utl::info FLW 969 "Metal4 obstructions over $sram_obstructions SRAMs."

log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

# Repair at global-route parasitics
# Placement estimates miss the long routes: on r14's global route, 287 pins
# broke the slew limit (6.2 ns on an a21oi_1 driving 0.48 pF to a
# tlp_builder register 470 um away, the MBIST write enables at 4.1 ns) and
# the worst setup path read -4.576 ns; hold at the fast corner read -0.889 ns
# after the tree's repair. Slew, capacitance and fanout are repaired first,
# then setup and hold, each followed by legalization and an incremental route
# of what changed that keeps -allow_congestion. Design repair inside the
# incremental route took a minute for each thousand nets (r18 trial), so the
# repairs run outside it, as in the flow's own step.
source [file join $::env(TEIDE_ROOT) flow timing_summary.tcl]
timing_summary "at global route"
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
log_cmd estimate_parasitics -global_routing
timing_summary "after design repair at global route"

proc repair_timing_and_route {congestion_report {route_args {}}} {
  if {$route_args eq ""} {
    set route_args $::env(GLOBAL_ROUTE_ARGS)
  }
  repair_timing_helper -setup
  repair_timing_helper -hold
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -congestion_report_file $congestion_report \
    {*}$route_args
}

repair_timing_and_route $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Antenna diodes
# In r10 the repair put in 279 diodes and its reroute of 1,046 nets, over
# 1,579 overflow, had not ended after 15 minutes. Over r22's overflow of 30
# the reroute of 2,356 nets took two minutes (r28), so the diodes go in here,
# where the detailed router finds them in place and its own antenna round is
# left with little to do. They must go in before parasitics are estimated
# again. From estimate_parasitics on, the estimator follows database edits
# until the next repair, and edits made there stopped the repair below with
# EST-0104 (inconsistent parasitics state).
source [file join $::env(TEIDE_ROOT) flow antenna_grt.tcl]
global_connect
log_cmd estimate_parasitics -global_routing
timing_summary "after repair and antenna diodes at global route"

# Every net with a new diode is routed again, which on r22's tree database
# took hold from -0.003 to -0.131 ns (6 endpoints) and core_clk setup from
# -0.138 to -0.285 ns. Setup and hold are therefore repaired once more.
# A sign-off build's last incremental route goes without -allow_congestion,
# so that overflow left at the end of the step stops the build (GRT-0116)
set final_args $::env(GLOBAL_ROUTE_ARGS)
if {[info exists ::env(TEIDE_SIGNOFF_BUILD)] && $::env(TEIDE_SIGNOFF_BUILD) eq "1"} {
  set final_args [lsearch -all -inline -not -exact $final_args -allow_congestion]
}
repair_timing_and_route $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt $final_args
global_connect
log_cmd estimate_parasitics -global_routing
timing_summary "after repair at global route"

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
