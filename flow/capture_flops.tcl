# The flops that an SRAM output drives, as {macro iterm flop} triples, and
# the search for a free place in a row, for capture_place.tcl,
# place_repair.tcl and capture_keep.tcl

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

# Free position in a row piece nearest to x: x itself, or the site next to
# an edge of a cell already in the row; "" when the piece has none
proc capture_fit {taken_name y x width x0 x1 site} {
  upvar $taken_name taken
  set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set tries [list $x]
  foreach interval $used {
    lassign $interval u0 u1
    lappend tries $u1 [expr {$u0 - $width}]
  }
  set best ""
  foreach try $tries {
    set try [expr {$x0 + int(round(double($try - $x0) / $site)) * $site}]
    while {$try + $width > $x1} {
      set try [expr {$try - $site}]
    }
    if {$try < $x0} continue
    set free 1
    foreach interval $used {
      lassign $interval u0 u1
      if {$try < $u1 && $try + $width > $u0} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($try - $x) < abs($best - $x))} {
      set best $try
    }
  }
  return $best
}

# The MBIST compare flops of each SRAM wrapper, as {macro flop port} triples,
# where port is the prefix that the flop shares with its capture flops ("",
# "a_" or "b_")
proc compare_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set prefix [string range [$macro getName] 0 end-[string length ".u_macro"]]
    set found 0
    foreach port {"" a_ b_} {
      foreach flop [$block getInsts] {
        set name [$flop getName]
        if {[string first "${prefix}." $name] != 0 || ![[$flop getMaster] isSequential]} continue
        if {[string match "${port}fail_q*" [string range $name [string length "${prefix}."] end]]} {
          lappend flops [list $macro $flop $port]
          incr found
        }
      }
    }
    if {!$found} {
      utl::error FLW 976 "No MBIST compare flop found beside [$macro getName]."
    }
  }
  return $flops
}
