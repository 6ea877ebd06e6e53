# Deliberately wrong for make place-checks-bad: one SRAM moved 0.1 um off the site grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 100}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
