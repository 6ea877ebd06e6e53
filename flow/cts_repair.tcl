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

source [file join $::env(TEIDE_ROOT) flow bist_buffers.tcl]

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
#
# An SRAM between a buffer and a load counts as far, however near the two
# are: no vertical layer crosses an SRAM, so the wire goes round the SRAM's
# end, which the placement estimate does not see. In r22 three leaf buffers
# stood just north of the ring SRAM with their registers 100 um south of it,
# and those 20 register clock pins read 200 to 253 ps at typ after routing.
# Where a buffer's loads lie on both sides of an SRAM, it goes with the
# larger group, and each other group gets a copy of the buffer on the same
# input net, so that its loads keep their level of the tree; with eight
# loads on that net already (the fanout limit), the copy is driven by the
# buffer instead.
#
# An SRAM's own pins lie just inside its edge, so each box is a micron
# shorter at both pin edges: a clock pin on the far edge of its own SRAM
# counts as across it.
source [file join $::env(TEIDE_ROOT) flow macro_side.tcl]

proc clock_buffers_to_loads {limit} {
  set block [ord::get_db_block]
  set moved {}
  set copies {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set in ""
    set out ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set out [$term getNet] }
      if {[$term isInputSignal]} { set in [$term getNet] }
    }
    if {$out eq "" || $out eq "NULL"} continue
    set loads {}
    set dummies {}
    set sinks 0
    foreach term [$out getITerms] {
      if {![$term isInputSignal]} continue
      if {[string match clkload* [[$term getInst] getName]]} {
        lappend dummies [$term getInst]
        continue
      }
      lassign [$term getAvgXY] ok x y
      if {!$ok} { lassign [[$term getInst] getLocation] x y }
      lappend loads [list $x $y $term]
      if {![string match clkbuf_* [[$term getInst] getName]] && ![string match delaybuf_* [[$term getInst] getName]]} {
        set sinks 1
      }
    }
    if {![llength $loads]} continue

    # Loads by side of the SRAMs, the largest group first. Only a net that
    # clocks registers or macros is split, since a copy on a branch net
    # would move the crossing one level up and copy the branch above.
    set sides {}
    foreach load [expr {$sinks ? $loads : {}}] {
      set index 0
      set found -1
      foreach side $sides {
        if {![macro_between {*}[lrange $load 0 1] {*}[lrange [lindex $side 0] 0 1]]} {
          set found $index
          break
        }
        incr index
      }
      if {$found < 0} {
        lappend sides [list $load]
      } else {
        lset sides $found end+1 $load
      }
    }
    set sides [lmap entry [lsort -integer -decreasing -index 0 [lmap side $sides {list [llength $side] $side}]] {lindex $entry 1}]
    set main [expr {$sinks ? [lindex $sides 0] : $loads}]

    lassign [$inst getLocation] x y
    set across 0
    foreach load [expr {$sinks ? $main : {}}] {
      if {[macro_between $x $y {*}[lrange $load 0 1]]} { set across 1 }
    }
    set xs [lmap load $main {lindex $load 0}]
    set ys [lmap load $main {lindex $load 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$across || [llength $sides] > 1 || ([llength $main] >= 2 && $dx + $dy > $limit * 1000)} {
      lassign [loads_centre $main] target_x target_y
      $inst setLocation $target_x $target_y
      foreach dummy $dummies {
        $dummy setLocation $target_x $target_y
      }
      lappend moved [$inst getName]
    }

    # A copy for each other side
    foreach side [lrange $sides 1 end] {
      set index 0
      while {[$block findInst "[$inst getName]_copy$index"] ne "NULL"} { incr index }
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      set copy_net [odb::dbNet_create $block "[$out getName]_copy$index"]
      $copy_net setSigType [$out getSigType]
      set fanout [llength [lmap term [$in getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]
      [$copy findITerm A] connect [expr {$fanout < 8 ? $in : $out}]
      [$copy findITerm X] connect $copy_net
      foreach load $side {
        set term [lindex $load 2]
        $term disconnect
        $term connect $copy_net
      }
      lassign [loads_centre $side] target_x target_y
      $copy setLocation $target_x $target_y
      $copy setPlacementStatus PLACED
      lappend copies [$copy getName]
    }
  }
  return [list $moved $copies]
}

# Clock pins of registers and macros, then tree buffers, that an SRAM parts
# from their driver
proc clock_loads_across {} {
  set sinks 0
  set buffers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok x y
    if {!$ok} { lassign [[$driver getInst] getLocation] x y }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] ok load_x load_y
      if {!$ok} { lassign [[$term getInst] getLocation] load_x load_y }
      if {![macro_between $x $y $load_x $load_y]} continue
      set name [[$term getInst] getName]
      if {[string match clkbuf_* $name] || [string match delaybuf_* $name] || [string match clkload* $name]} {
        incr buffers
      } else {
        incr sinks
      }
    }
  }
  return [list $sinks $buffers]
}

lassign [clock_loads_across] sinks buffers
utl::info FLW 964 "Clock loads with an SRAM between them and their driver: $sinks clock pins, $buffers tree buffers."
# The BIST buffers leave the placement's buffers of those nets with loads
# beside the macros only: they follow them here (flow/macro_side.tcl)
signal_cells_side_pass "after the BIST buffers"
foreach pass {1 2} {
  lassign [clock_buffers_to_loads 100] moved copies
  utl::info FLW 958 "Clock buffers moved to their loads, pass $pass: [llength $moved] ([lrange $moved 0 9])"
  utl::info FLW 965 "Clock buffer copies for loads across an SRAM, pass $pass: [llength $copies] ([lrange $copies 0 9])"
  detailed_placement
}
lassign [clock_loads_across] sinks buffers
utl::info FLW 964 "Clock loads with an SRAM between them and their driver: $sinks clock pins, $buffers tree buffers."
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

# Hold cells and repair buffers of this step on the side of their loads
signal_cells_side_pass "after the repair"
detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect
estimate_parasitics -placement
timing_summary "after the tree and repair"
report_worst_slack -min -digits 3
report_clock_skew -digits 3

# Clock slew at the slow corner
# Register clock pins against the target, macro clock pins for the record
set clock_slew_over {}
set clock_slew_worst {0 ""}
set macro_clock_slew_worst {0 ""}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    if {$slew > [lindex $macro_clock_slew_worst 0]} { set macro_clock_slew_worst [list $slew [get_full_name $pin]] }
    continue
  }
  if {$slew > [lindex $clock_slew_worst 0]} { set clock_slew_worst [list $slew [get_full_name $pin]] }
  if {$slew > $::env(TEIDE_CLOCK_SLEW)} { lappend clock_slew_over [get_full_name $pin] }
}
utl::info FLW 966 [format "Register clock pin slew at the slow corner: worst %.3f ns at %s; macro clock pins: worst %.3f ns at %s" \
  {*}$clock_slew_worst {*}$macro_clock_slew_worst]
if {[llength $clock_slew_over]} {
  utl::warn FLW 967 [format "%d register clock pins over the slew target of %.3f ns at the slow corner: %s" \
    [llength $clock_slew_over] $::env(TEIDE_CLOCK_SLEW) [lrange $clock_slew_over 0 9]]
}
