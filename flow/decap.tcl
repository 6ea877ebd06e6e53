# Decap before detailed routing
# Decap goes in before detailed routing, where it routes clean; put in by the
# fill step after routing, its Metal1 meets the routed wires (M1.b). It takes
# about seven free sites in ten: every third cell of decap is taken out again
# in placement order, so that the antenna round finds free sites for its
# diodes everywhere (r14 put decap in every free site, and 869 diodes found no
# room, DPL-0036). The fill step after routing closes what is left with fill.
# The requirement is decap in at least half the sites left free after routing
# (scripts/check_decap_spares.tcl).

filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set decap_kept 0
set decap_removed 0
set fill_removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  } elseif {[incr index] % 3 == 0} {
    odb::dbInst_destroy $inst
    incr decap_removed
  } else {
    incr decap_kept
  }
}
utl::info FLW 990 "Decap before routing: $decap_kept cells kept, $decap_removed taken out for diodes, $fill_removed fill cells taken out."
global_connect
check_placement
