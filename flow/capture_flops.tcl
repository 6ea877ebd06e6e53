# The flops that an SRAM output drives, as {macro iterm flop} triples, for
# capture_place.tcl and place_repair.tcl

proc capture_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set flop [$load getInst]
        if {[[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock]} {
          lappend flops [list $inst $iterm $flop]
        }
      }
    }
  }
  return $flops
}
