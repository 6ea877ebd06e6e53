# IR feed points for sign-off's [power] table
# The chip feeds each rail through six TopMetal2 taps, in two rows at a
# quarter and three quarters of the core height and at a sixth, a half and
# five sixths of its width. Each tap lands on the nearest TopMetal1 strap of
# its net, which is where the drop is measured from.

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts stderr "No net $net_name."
    exit 1
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[$wire getDY] < [$core dy] / 2} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  if {[llength $straps] < 3} {
    puts stderr "Only [llength $straps] TopMetal1 straps on $net_name."
    exit 1
  }
  set points {}
  foreach fy {0.25 0.75} {
    foreach fx {0.1666667 0.5 0.8333333} {
      set x [expr {[$core xMin] + $fx * [$core dx]}]
      set y [expr {round([$core yMin] + $fy * [$core dy])}]
      set best ""
      foreach strap $straps {
        lassign $strap sx y0 y1
        if {$y < $y0 || $y > $y1} continue
        if {$best eq "" || abs($sx - $x) < abs($best - $x)} {
          set best $sx
        }
      }
      lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {double($best) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
