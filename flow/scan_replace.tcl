# Scan flops
# scan_replace must run before the power grid: on this kit it crashes once the
# grid is built. The chains are stitched after global placement.

set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set scan_flops 0
set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
utl::info FLW 930 "$scan_flops scan flops after scan_replace."
if {[llength $plain_flops]} {
  utl::error FLW 931 "[llength $plain_flops] flops have no scan twin, first [lindex $plain_flops 0]."
}
