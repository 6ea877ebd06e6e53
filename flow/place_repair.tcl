# Setup repair after global placement
# Hold waits for the clock tree. Cells are legalized by the detailed
# placement step that follows.

source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
source [file join [file dirname [info script]] channel_buffers.tcl]
source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] macro_side.tcl]

# The SRAM capture and compare flops were held FIRM beside their pins through global
# placement (capture_place.tcl); legalization and repair may move them now.
foreach entry [capture_flops] {
  [lindex $entry 2] setPlacementStatus PLACED
}
foreach entry [compare_flops] {
  [lindex $entry 1] setPlacementStatus PLACED
}

estimate_parasitics -placement
timing_summary "before repair_timing"
repair_timing_helper -setup
estimate_parasitics -placement
timing_summary "after repair_timing"

# Rebuffer chains
# repair_timing can string dozens of buffers in series on one path and then
# give up on it (pw_ready to pw_sop_q went through 42 of them, 4 ns). Remove
# every chain of four or more and repair once more. The second repair runs
# even with no chain to remove: in r8 it took core_clk from -0.480 to
# 0.002 ns.
set chain_cells [rebuffer_chains 4]
utl::info FLW 954 "[llength $chain_cells] cells in rebuffer chains of four or more."
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
}
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement
timing_summary "after the second repair_timing"
utl::info FLW 955 "[llength [rebuffer_chains 4]] cells left in rebuffer chains of four or more."

# Buffers on the side of their loads (flow/macro_side.tcl): r27's
# placement left 9 buffers of the low crossing SRAM's A_DIN pins in the
# channel south of it, with their pins 150 to 200 um north across the macro
signal_cells_side_pass "after the placement repair"

# Supplies of the new buffers
global_connect
