# Names of the rebuffer cells that form series chains of at least the given
# length, each driving only the next one

proc rebuffer_chains {minimum} {
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]]} continue
    set loads {}
    foreach term [$out getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  dict for {head following} $next {
    if {[dict exists $has_previous $head]} continue
    set chain [list $head]
    set current $head
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend chain $current
    }
    if {[llength $chain] >= $minimum} {
      lappend names {*}$chain
    }
  }
  return $names
}
