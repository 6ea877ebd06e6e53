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

# SRAM clocks
# The tree builder balances the SRAMs' clock pins to the registers with a
# string of delay buffers, but an SRAM read takes 6.8 ns of the 8.47 ns cycle
# at the slow corner while its inputs have setup to spare. The delay buffers
# that feed only an SRAM clock pin are removed, so the SRAMs are clocked ahead
# of their capture registers.
set sram_delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *_CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
      lappend sram_delay_buffers [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
  }
}
utl::info FLW 956 "[llength $sram_delay_buffers] delay buffers in front of SRAM clock pins."
if {[llength $sram_delay_buffers]} {
  remove_buffers {*}$sram_delay_buffers
  estimate_parasitics -placement
  timing_summary "without the SRAM delay buffers"
}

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
