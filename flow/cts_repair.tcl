# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once the tree exists. The flow's own copy of the SDC from
# placement still holds the budgets of the ideal clocks.

source [file join $::env(TEIDE_ROOT) flow timing_summary.tcl]
source [file join $::env(TEIDE_ROOT) flow rebuffer_chains.tcl]

# Clock nets without non-default rules
# The tree builder gives its nets double width and spacing. Where global
# routing keeps overflow, the router then drops those rules one net at a time
# (GRT-0273) and starts its 30 extra iterations again for each, which in r8
# ran a second round of 25 minutes with no end in sight. At 118 MHz the tree
# needs no wide wires, so the rules are taken off here.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 957 "Non-default rules taken off $ndr_nets clock nets."

set ::clock_tree_built 1
read_sdc $::env(TEIDE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary "after the tree"

# SRAM clocks
# The tree builder balances the SRAMs' clock pins to the registers with
# strings of delay buffers, but an SRAM read takes 6.8 ns of the 8.47 ns cycle
# at the slow corner while its inputs have setup to spare. Every delay buffer
# whose fan-out reaches SRAM clock pins only is removed, so the SRAMs are
# clocked ahead of their capture registers. In r8, removing only those that
# fed one SRAM pin directly left bank 3 clocked 0.71 ns after its capture
# flops, behind a shared string of nine.
proc sram_clock_only {net} {
  global sram_clock_memo
  set name [$net getName]
  if {[info exists sram_clock_memo($name)]} {
    return $sram_clock_memo($name)
  }
  set sram_clock_memo($name) 0
  set only 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [string match *_CLK [$mterm getName]]} continue
      set only 0
      break
    }
    if {![string match delaybuf_* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} {
      set only 0
      break
    }
    set out ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set out [$term getNet]
      }
    }
    if {$out eq "" || $out eq "NULL" || ![sram_clock_only $out]} {
      set only 0
      break
    }
  }
  set sram_clock_memo($name) [expr {$only && $loads > 0}]
  return $sram_clock_memo($name)
}

set sram_delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sram_clock_only [$iterm getNet]]} {
      lappend sram_delay_buffers [$inst getName]
    }
  }
}
utl::info FLW 956 "[llength $sram_delay_buffers] delay buffers that clock SRAMs only."
if {[llength $sram_delay_buffers]} {
  remove_buffers {*}$sram_delay_buffers
  estimate_parasitics -placement
  timing_summary "without the SRAM delay buffers"
}

# Clock buffers beside their loads
# The tree builder places a branch buffer where its branch point falls and
# moves it out of a macro to the macro's nearest edge; in r19 a level-7
# buffer stood north of a west bank with its seven leaves south of it, and
# since an SRAM blocks Metal1 to Metal4 its net went round the macro (4.2 mm
# of guides, 0.79 pF): the leaves came 2.6 ns late and hold at the fast
# corner read -1.8 ns after global routing. A buffer that drives two or more
# loads and stands more than 100 um from their bounding box is moved to their
# centre and legalized, twice, so that a parent follows its moved children.
# The tree's dummy loads (clkload*) stand beside their driver, so they are
# left out of the loads' box and go with the buffer: counted in, one kept a
# level-7 buffer of r22 430 um north of its loads across two banks, and two
# register clock pins there read 331 ps of slew at typ (limit 150).
proc clock_buffers_to_loads {limit} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set out [$term getNet] }
    }
    if {$out eq "" || $out eq "NULL"} continue
    set xs {}
    set ys {}
    set dummies {}
    foreach term [$out getITerms] {
      if {![$term isInputSignal]} continue
      if {[string match clkload* [[$term getInst] getName]]} {
        lappend dummies [$term getInst]
        continue
      }
      lassign [$term getAvgXY] ok x y
      if {!$ok} { lassign [[$term getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    lassign [$inst getLocation] x y
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx + $dy > $limit * 1000} {
      $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      foreach dummy $dummies {
        $dummy setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      }
      lappend moved [$inst getName]
    }
  }
  return $moved
}
foreach pass {1 2} {
  set moved [clock_buffers_to_loads 100]
  utl::info FLW 958 "Clock buffers moved to their loads, pass $pass: [llength $moved] ([lrange $moved 0 9])"
  detailed_placement
}
estimate_parasitics -placement
timing_summary "with the clock buffers beside their loads"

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
