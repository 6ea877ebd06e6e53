# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once the tree exists. The flow's own copy of the SDC from
# placement still holds the budgets of the ideal clocks.

source [file join $::env(TEIDE_ROOT) flow timing_summary.tcl]
source [file join $::env(TEIDE_ROOT) flow rebuffer_chains.tcl]

set ::clock_tree_built 1
read_sdc $::env(TEIDE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary "after the tree"

repair_timing_helper
estimate_parasitics -placement
timing_summary "after repair"

# Rebuffer chains
set chain_cells [rebuffer_chains 4]
utl::info FLW 954 "[llength $chain_cells] cells in rebuffer chains of four or more."
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
  estimate_parasitics -placement
  repair_timing_helper
  estimate_parasitics -placement
  timing_summary "after the second repair"
}

detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect
estimate_parasitics -placement
timing_summary "after the tree and repair"
report_worst_slack -min -digits 3
report_clock_skew -digits 3
